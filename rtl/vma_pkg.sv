// Shared encodings of the core
package vma_pkg;

  // tracker entry states
  localparam logic [2:0] ENTRY_FREE = 3'd0;
  localparam logic [2:0] ENTRY_RD_WAIT = 3'd1;
  localparam logic [2:0] ENTRY_RD_TAGREAD = 3'd2;
  localparam logic [2:0] ENTRY_RD_EXPIRED = 3'd3;
  localparam logic [2:0] ENTRY_WR_HELD = 3'd4;
  localparam logic [2:0] ENTRY_WR_SENT = 3'd5;
  localparam logic [2:0] ENTRY_RD_TAGREAD_DONE = 3'd6;
  localparam logic [2:0] ENTRY_RESERVED = 3'd7;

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
