"""Transaction-level reference model of brotula_vma, as the host and the media see it."""

import argparse
import json
import sys
from dataclasses import dataclass, field

DEADLINE_RESET = 2048
CREDITS_RESET = 32
POISON_WINDOW = 640
REGISTERS = {"DEADLINE": 0x004, "CREDITS": 0x008}


@dataclass(frozen=True)
class Line:
    data: int
    poison: bool


@dataclass
class Read:
    time: int
    tag: int
    addr: int
    latency: int | None
    replay_latency: int | None


@dataclass
class Write:
    time: int
    tag: int
    addr: int
    data: int
    poison: bool


@dataclass
class LinkReset:
    start: int
    end: int


@dataclass
class Outcome:
    """One host answer. A read near its deadline or a reset can end in more than one way."""
    kind: str
    tag: int
    choices: list = field(default_factory=list)

    def to_json(self):
        if self.kind == "ndr":
            return {"kind": "ndr", "tag": self.tag}
        return {"kind": "drs", "tag": self.tag, "choices": self.choices}


def drs_choice(line, source):
    if source == "watchdog":
        return {"source": "watchdog", "data": "0x0", "poison": True}
    return {"source": "media", "data": hex(line.data), "poison": line.poison}


class BrotulaReference:
    def __init__(self, deadline=DEADLINE_RESET, credits=CREDITS_RESET, read_latency=200,
                 replay_latency=None, memory=None):
        self.deadline_changes = [(0, deadline)]
        self.credits = credits
        self.read_latency = read_latency
        self.replay_latency = read_latency if replay_latency is None else replay_latency
        self.memory = dict(memory or {})
        self.reads = []
        self.writes = []
        self.resets = []

    # stimulus

    def register_write(self, time, name, value):
        if name == "DEADLINE":
            self.deadline_changes.append((time, value & 0xFFFF_FFFF))
        elif name == "CREDITS":
            self.credits = value & 0x3F
        else:
            raise ValueError(f"register {name} is read-only or not modelled")

    def link_reset(self, time, duration):
        self.resets.append(LinkReset(time, time + duration))

    def read(self, time, tag, addr, latency="default", replay_latency="default"):
        latency = self.read_latency if latency == "default" else latency
        replay_latency = self.replay_latency if replay_latency == "default" else replay_latency
        self.reads.append(Read(self.accepted_at(time), tag, addr, latency, replay_latency))

    def write(self, time, tag, addr, data, poison=False):
        self.writes.append(Write(self.accepted_at(time), tag, addr, data, poison))

    def accepted_at(self, time):
        # Req and RwD are not ready from the start of a link reset to the end of replay
        for reset in self.resets:
            if reset.start <= time < reset.end:
                time = reset.end
        return time

    # timing rules

    def deadline_at(self, time):
        value = DEADLINE_RESET
        for start, deadline in sorted(self.deadline_changes, key=lambda change: change[0]):
            if start <= time:
                value = deadline
        return value

    def expiry_time(self, accepted):
        """First cycle at which now - arrival reaches the DEADLINE in force then."""
        starts = sorted({accepted} | {t for t, _ in self.deadline_changes if t > accepted})
        for index, start in enumerate(starts):
            due = max(start, accepted + self.deadline_at(start))
            following = starts[index + 1] if index + 1 < len(starts) else None
            if following is None or due < following:
                return due
        raise AssertionError("unreachable")

    def line_at(self, addr, time):
        """Line contents after every write whose NDR came at or before time."""
        line = self.memory.get(addr, Line(0, False))
        for write in self.writes:
            if write.addr == addr and write.time <= time:
                line = Line(write.data, write.poison)
        return line

    # prediction

    def predict_read(self, read, counters):
        if self.credits == 0:
            raise ValueError("CREDITS of 0 stops the media queue and is not modelled")
        expiry = self.expiry_time(read.time)
        line = self.line_at(read.addr, read.time)
        answer = None if read.latency is None else read.time + read.latency
        choices = []
        late = 0
        for reset in sorted(self.resets, key=lambda r: r.start):
            if reset.start < read.time or (answer is not None and answer < reset.start):
                continue
            if answer is not None and answer == reset.start:
                raise ValueError(f"read tag {read.tag} is answered in the cycle the link reset starts")
            # outstanding at the reset: poisoned already, waiting for its poison, or reissued
            if reset.start >= expiry + POISON_WINDOW:
                counters["POISONS"] += 1
                return [drs_choice(None, "watchdog")]
            if reset.start >= expiry:
                choices.append(drs_choice(None, "watchdog"))
            line = self.line_at(read.addr, reset.start)
            answer = None if read.replay_latency is None else reset.end + read.replay_latency

        if answer is not None and answer < expiry:
            choices.append(drs_choice(line, "media"))
            counters["READS"] += 1
        elif answer is not None and answer < expiry + POISON_WINDOW:
            choices.append(drs_choice(line, "media"))
            choices.append(drs_choice(None, "watchdog"))
        else:
            choices.append(drs_choice(None, "watchdog"))
            counters["POISONS"] += 1
            late = 1 if answer is not None else 0
        counters["LATE"] += late
        return dedupe(choices)

    def run(self):
        counters = {"READS": 0, "WRITES": len(self.writes), "POISONS": 0, "LATE": 0,
                    "LINK_RESETS": len(self.resets)}
        ambiguous = []
        answers = [Outcome("ndr", write.tag) for write in self.writes]
        for read in self.reads:
            choices = self.predict_read(read, counters)
            if len(choices) > 1:
                ambiguous.append(read.tag)
            answers.append(Outcome("drs", read.tag, choices))

        final = dict(self.memory)
        for write in sorted(self.writes, key=lambda w: w.time):
            final[write.addr] = Line(write.data, write.poison)

        # counters are exact only when every read has one outcome
        return {
            "answers": [answer.to_json() for answer in answers],
            "memory": {hex(addr): {"data": hex(line.data), "poison": line.poison}
                       for addr, line in sorted(final.items())},
            "counters": None if ambiguous else counters,
        }


def dedupe(choices):
    unique = []
    for choice in choices:
        if choice not in unique:
            unique.append(choice)
    return unique


def number(value):
    return int(value, 0) if isinstance(value, str) else value


def run_case(case):
    """Run one case in the tests/cases JSON layout and return the prediction."""
    config = case.get("config", {})
    memory = {number(addr): Line(number(line["data"]), line.get("poison", False))
              for addr, line in case.get("memory", {}).items()}
    model = BrotulaReference(deadline=config.get("deadline", DEADLINE_RESET),
                             credits=config.get("credits", CREDITS_RESET),
                             read_latency=config.get("read_latency", 200),
                             replay_latency=config.get("replay_latency"),
                             memory=memory)

    # resets and register writes first, because they shape acceptance and expiry of the others
    events = sorted(case["events"], key=lambda event: event["t"])
    for event in events:
        if event["op"] == "link_reset":
            model.link_reset(event["t"], event["duration"])
        elif event["op"] == "reg_write":
            model.register_write(event["t"], event["reg"], number(event["value"]))

    # writes ahead of reads in one cycle
    order = {"write": 0, "read": 1}
    for event in sorted((e for e in events if e["op"] in order), key=lambda e: (e["t"], order[e["op"]])):
        if event["op"] == "write":
            model.write(event["t"], event["tag"], number(event["addr"]), number(event["data"]),
                        event.get("poison", False))
        else:
            model.read(event["t"], event["tag"], number(event["addr"]),
                       event.get("latency", "default"), event.get("replay_latency", "default"))
    return model.run()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case file (JSON)")
    args = parser.parse_args()
    with open(args.case) as handle:
        case = json.load(handle)
    json.dump(run_case(case), sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
