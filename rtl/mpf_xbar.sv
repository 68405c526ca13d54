// Lookup crossbar and return path

module mpf_xbar
  import mpf_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,

  input  logic [PORTS-1:0][BANKS-1:0]        port_select,
  input  logic [PORTS-1:0][ROW_WIDTH-1:0]    port_row,

  input  logic [BANKS-1:0]                   write_select,
  input  logic [ROW_WIDTH-1:0]               write_row,
  input  logic [ENTRY_WIDTH-1:0]             write_data,

  output logic [PORTS-1:0][ENTRY_WIDTH-2:0]  return_data
);

  logic [BANKS-1:0][ENTRY_WIDTH-1:0] bank_data;
  logic [PORTS-1:0][BANKS-1:0]       return_select;

  // Fan the requests out to the banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [PORTS-1:0] bank_port_select;

    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign bank_port_select[p] = port_select[p][b];
    end

    mpf_bank u_bank (
      .clk          (clk),
      .port_select  (bank_port_select),
      .port_row     (port_row),
      .write_select (write_select[b]),
      .write_row    (write_row),
      .write_data   (write_data),
      .read_data    (bank_data[b])
    );
  end

  // Remember which bank each port read
  always_ff @(posedge clk) begin
    if (reset) begin
      return_select <= '0;
    end else begin
      return_select <= port_select;
    end
  end

  // Return the read entries without the spare bit
  for (genvar p = 0; p < PORTS; p++) begin : g_return
    logic [ENTRY_WIDTH-1:0] word;
    logic [ENTRY_WIDTH-2:0] data;

    always_comb begin
      data = '0;
      word = '0;
      for (int b = 0; b < BANKS; b++) begin
        word = bank_data[b];
        data = data | ({(ENTRY_WIDTH-1){return_select[p][b]}} & word[ENTRY_WIDTH-1:1]);
      end
    end

    assign return_data[p] = data;
  end

endmodule
