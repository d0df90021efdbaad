// Shared encodings of the core
package vma_pkg;

  // Tracker entry states. Bit 2 marks a read and bits 2:1 both set a read that expired
  // without its answer, so the maps used elsewhere are one or two gates.
  localparam logic [2:0] ENTRY_FREE = 3'b000;
  localparam logic [2:0] ENTRY_RESERVED = 3'b001;
  localparam logic [2:0] ENTRY_WR_HELD = 3'b011;
  localparam logic [2:0] ENTRY_RD_WAIT = 3'b100;
  localparam logic [2:0] ENTRY_RD_LATE = 3'b101;
  localparam logic [2:0] ENTRY_RD_TAGREAD = 3'b110;
  localparam logic [2:0] ENTRY_RD_EXPIRED = 3'b111;

  // tracker macro row
  localparam int TRK_ADDR_LSB = 0;
  localparam int TRK_TAG_LSB = 46;
  localparam int TRK_FIELDS = 62;

  // link control states
  localparam logic [2:0] LINK_RESET = 3'd0;
  localparam logic [2:0] LINK_REPLAY_BEGIN = 3'd1;
  localparam logic [2:0] LINK_REPLAY_WRITES = 3'd2;
  localparam logic [2:0] LINK_REPLAY_READS = 3'd3;
  localparam logic [2:0] LINK_RUN = 3'd4;

endpackage
