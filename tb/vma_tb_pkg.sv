// Shared constants and line patterns of the Brotula-VMA testbench
package vma_tb_pkg;

  // register map
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_DEADLINE     = 12'h004;
  localparam logic [11:0] REG_CREDITS      = 12'h008;
  localparam logic [11:0] REG_STATUS       = 12'h00C;
  localparam logic [11:0] REG_READS        = 12'h010;
  localparam logic [11:0] REG_WRITES       = 12'h014;
  localparam logic [11:0] REG_POISONS      = 12'h018;
  localparam logic [11:0] REG_LATE         = 12'h01C;
  localparam logic [11:0] REG_WRITE_ERRORS = 12'h020;
  localparam logic [11:0] REG_LINK_RESETS  = 12'h024;

  localparam logic [31:0] ID_VALUE         = 32'h564D_0100;
  localparam int          DEADLINE_RESET   = 2048;
  localparam int          CREDITS_RESET    = 32;

  localparam logic [1:0]  RESP_OKAY        = 2'b00;
  localparam logic [1:0]  RESP_SLVERR      = 2'b10;

  localparam int          ENTRIES          = 512;

  // 32-bit mixing step, used to fill lines with data that names its writer
  function automatic logic [31:0] mix(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] x;
    x = a ^ (b * 32'h9E37_79B1);
    x = x ^ (x >> 15);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Contents of a line that was never written. Word 0 is zero, which no write uses.
  function automatic logic [511:0] initial_line(input logic [45:0] addr);
    logic [511:0] line;
    line[31:0]  = 32'h0;
    line[63:32] = addr[31:0];
    line[95:64] = {18'h2A5A5, addr[45:32]};
    for (int word = 3; word < 16; word++) begin
      line[word*32 +: 32] = mix(addr[31:0] ^ {addr[45:32], 18'h0}, word + 32'h100);
    end
    return line;
  endfunction

  // Contents written by host write number serial (serial is never zero)
  function automatic logic [511:0] write_line(input int unsigned serial, input logic [45:0] addr);
    logic [511:0] line;
    line[31:0]  = serial;
    line[63:32] = addr[31:0];
    line[95:64] = {18'h15A5A, addr[45:32]};
    for (int word = 3; word < 16; word++) begin
      line[word*32 +: 32] = mix(serial, word);
    end
    return line;
  endfunction

  // The media reports these lines as unreadable on every read
  function automatic bit line_unreadable(input logic [45:0] addr);
    return addr[45:44] == 2'b11;
  endfunction

endpackage
