// Table bank

module mpf_bank
  import mpf_pkg::*;
(
  input  logic                            clk,

  input  logic [PORTS-1:0]                port_select,
  input  logic [PORTS-1:0][ROW_WIDTH-1:0] port_row,

  input  logic                            write_select,
  input  logic [ROW_WIDTH-1:0]            write_row,
  input  logic [ENTRY_WIDTH-1:0]          write_data,

  output logic [ENTRY_WIDTH-1:0]          read_data
);

  logic                 enable;
  logic [ROW_WIDTH-1:0] row;

  // Select the one request aimed at this bank
  // Two ports meet on a bank only with the same row, and never with the write port, so an
  // AND-OR is enough and no priority is needed.
  always_comb begin
    row = {ROW_WIDTH{write_select}} & write_row;
    for (int p = 0; p < PORTS; p++) begin
      row = row | ({ROW_WIDTH{port_select[p]}} & port_row[p]);
    end
  end

  assign enable = write_select | (|port_select);

  mpf_sram u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write_select),
    .row        (row),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
