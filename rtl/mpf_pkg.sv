// Markov table constants

package mpf_pkg;

  localparam int ADDR_WIDTH = 34;
  localparam int DELTA_WIDTH = 24;
  localparam int COUNT_WIDTH = 3;
  localparam int TAG_WIDTH = 18;
  localparam int ROW_WIDTH = 8;
  localparam int BANKS = 16;
  localparam int PORTS = 4;
  localparam int CONTEXTS = 16;
  localparam int SLOTS = 4;
  localparam int ENTRY_WIDTH = 128;
  localparam int SUCCESSORS = 4;
  localparam int SUCCESSOR_WIDTH = DELTA_WIDTH + COUNT_WIDTH;

  // Place the entry fields
  localparam int ENTRY_VALID = 127;
  localparam int ENTRY_TAG_HIGH = 126;
  localparam int ENTRY_TAG_LOW = 109;
  localparam int ENTRY_SUCCESSOR_HIGH = 108;

  localparam logic [COUNT_WIDTH-1:0] COUNT_MAX = 3'd7;

  // Hash a line address to its bank
  function automatic logic [3:0] bank_hash(input logic [ADDR_WIDTH-1:0] addr);
    logic [3:0] bank;
    bank = {2'b00, addr[33:32]};
    for (int i = 0; i < 8; i++) begin
      bank = bank ^ addr[4*i +: 4];
    end
    return bank;
  endfunction

  // Pick the row and tag fields of a line address
  function automatic logic [ROW_WIDTH-1:0] addr_row(input logic [ADDR_WIDTH-1:0] addr);
    return addr[11:4];
  endfunction

  function automatic logic [TAG_WIDTH-1:0] addr_tag(input logic [ADDR_WIDTH-1:0] addr);
    return addr[29:12];
  endfunction

endpackage
