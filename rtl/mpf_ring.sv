// Register ring node

module mpf_ring (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic        out_first,
  output logic [15:0] out_data,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  input  logic [1:0]  access_status,
  input  logic [31:0] read_data,
  output logic        write_valid,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  localparam logic [1:0] OPCODE_READ  = 2'd0;
  localparam logic [1:0] OPCODE_WRITE = 2'd1;
  localparam logic [1:0] STATUS_OK    = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  logic        flit_valid;
  logic        flit_first;
  logic [15:0] flit_data;
  logic        header;
  logic        body;
  logic [1:0]  opcode;
  logic [5:0]  hop;
  logic        opcode_known;
  logic        execute_now;
  logic [1:0]  status_now;
  logic        frame_active;
  logic [1:0]  flit_index;
  logic        execute;
  logic [1:0]  execute_opcode;
  logic [7:0]  execute_address;
  logic [1:0]  execute_status;
  logic [15:0] data_low;
  logic        execute_body;
  logic        read_body;
  logic [15:0] header_data;
  logic [15:0] read_low;
  logic [15:0] read_high;
  logic [15:0] status_data;
  logic [15:0] forward_data;

  // Capture the input flit
  always_ff @(posedge clk) begin
    if (reset) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    flit_first <= in_first;
    flit_data  <= in_data;
  end

  // Classify the flit
  assign header       = flit_valid & flit_first;
  assign body         = flit_valid & !flit_first & frame_active;
  assign opcode       = flit_data[15:14];
  assign hop          = flit_data[13:8];
  assign opcode_known = (opcode == OPCODE_READ) | (opcode == OPCODE_WRITE);
  assign execute_now  = header & (hop == 6'd1);

  // Offer the access to the register file
  assign access_valid   = execute_now & opcode_known;
  assign access_write   = (opcode == OPCODE_WRITE);
  assign access_address = flit_data[7:0];
  assign status_now     = opcode_known ? access_status : STATUS_ERROR;

  // Track the frame
  // A flit with valid low, or a header, before the fourth flit cuts the
  // frame, and the node drops flits until the next header.
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_active <= 1'b0;
      flit_index   <= 2'd0;
    end else if (header) begin
      frame_active <= 1'b1;
      flit_index   <= 2'd1;
    end else if (body) begin
      frame_active <= (flit_index != 2'd3);
      flit_index   <= flit_index + 2'd1;
    end else begin
      frame_active <= 1'b0;
    end
  end

  // Hold the executed access
  always_ff @(posedge clk) begin
    if (header) begin
      execute         <= execute_now;
      execute_opcode  <= opcode;
      execute_address <= flit_data[7:0];
      execute_status  <= status_now;
    end
  end

  assign execute_body = body & execute;
  assign read_body    = execute_body & (execute_opcode == OPCODE_READ);

  // Keep the low data half for a write
  always_ff @(posedge clk) begin
    if (body & (flit_index == 2'd1)) begin
      data_low <= flit_data;
    end
  end

  // Write when the high half arrives
  assign write_valid   = execute_body & (flit_index == 2'd2) & (execute_opcode == OPCODE_WRITE) & (execute_status == STATUS_OK);
  assign write_address = execute_address;
  assign write_data    = {flit_data, data_low};

  // Rewrite the hop count, read data and status
  assign header_data = {opcode, hop - 6'd1, flit_data[7:0]};
  assign read_low    = read_data[15:0];
  assign read_high   = read_data[31:16];
  assign status_data = {14'd0, execute_status};

  always_comb begin
    forward_data = flit_data;
    if (header & (hop != 6'd0)) begin
      forward_data = header_data;
    end else if (read_body & (flit_index == 2'd1)) begin
      forward_data = read_low;
    end else if (read_body & (flit_index == 2'd2)) begin
      forward_data = read_high;
    end else if (execute_body & (flit_index == 2'd3)) begin
      forward_data = status_data;
    end
  end

  // Drive the output registers; the first bit marks a forwarded header only
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= header | body;
      out_first <= header;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= forward_data;
  end

endmodule
