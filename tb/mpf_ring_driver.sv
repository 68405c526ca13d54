// Register ring driver
`timescale 1ns/1ps

module mpf_ring_driver (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic        ring_in_first,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic        ring_out_first,
  input  logic [15:0] ring_out_data
);

  typedef struct packed {
    logic        valid;
    logic        first;
    logic [15:0] data;
    logic [15:0] frame;
  } flit_t;

  longint      edge_count;
  int          errors;
  bit          armed;
  event        ring_edge;
  event        data_high_driven;
  flit_t       transmit_queue [$];
  logic [16:0] sampled_flit [longint];
  bit          sampled_drop [longint];
  logic [16:0] received_flit [longint];
  longint      header_edge [int];
  int          frame_number;
  int          input_position;
  bit          input_dropping;
  int          output_position;
  longint      returned_frames;
  longint      idle_edges_checked;
  longint      first_without_valid;

  // Start quiet
  initial begin
    edge_count = 0;
    errors = 0;
    armed = 0;
    frame_number = 0;
    input_position = 0;
    input_dropping = 1;
    output_position = 0;
    returned_frames = 0;
    idle_edges_checked = 0;
    first_without_valid = 0;
    ring_in_valid = 0;
    ring_in_first = 0;
    ring_in_data = 0;
  end

  function automatic void fail(input string message);
    errors++;
    $display("%0t ERROR ring: %s", $time, message);
  endfunction

  // Sample, check and drive at each edge
  // The input tracker mirrors the node's own rule: after a reset or a cut
  // frame, flits are dropped until the next header, so any such flit that
  // comes out two edges later is an error.
  always @(posedge ring_clk) begin
    flit_t next;
    logic [16:0] source;
    bit reset_low;

    reset_low = !ring_rst_n;

    // Track input framing
    if (reset_low) begin
      input_dropping = 1;
      input_position = 0;
    end else begin
      if (ring_in_valid && ring_in_first) begin
        input_dropping = 0;
        input_position = 1;
      end else if (ring_in_valid) begin
        if (input_position == 0 || input_position >= 4) begin
          input_dropping = 1;
          input_position = 0;
        end else begin
          input_position++;
        end
      end else if (input_position != 0 && input_position < 4) begin
        input_dropping = 1;
        input_position = 0;
      end else begin
        input_position = 0;
      end
    end

    if (ring_in_valid) begin
      sampled_flit[edge_count] = {ring_in_first, ring_in_data};
      sampled_drop[edge_count] = reset_low || (input_dropping && !ring_in_first);
    end

    // Check the output against the input two edges back
    if (ring_out_valid) begin
      received_flit[edge_count] = {ring_out_first, ring_out_data};
      if (armed) begin
        if (!sampled_flit.exists(edge_count - 2)) begin
          fail($sformatf("flit 0x%05h out at edge %0d with no flit in two edges earlier", {ring_out_first, ring_out_data}, edge_count));
        end else begin
          source = sampled_flit[edge_count - 2];
          if (sampled_drop[edge_count - 2]) begin
            fail($sformatf("flit 0x%05h forwarded although it arrived in reset or out of frame", source));
          end
          if (source[16] != ring_out_first) begin
            fail($sformatf("first bit changed on a forwarded flit (in 0x%05h, out 0x%05h)", source, {ring_out_first, ring_out_data}));
          end
        end
      end
    end
    if (reset_low && ring_out_valid) begin
      fail("ring_out_valid high while ring_rst_n is low");
    end

    // Check that ring_out_first stays low without a flit
    // Armed only after the first ring reset, since the output registers power
    // up undefined. Every miss counts, and the first few are printed.
    if (armed && ring_out_valid !== 1'b1) begin
      idle_edges_checked++;
      if (ring_out_first !== 1'b0) begin
        first_without_valid++;
        errors++;
        if (first_without_valid <= 8) begin
          $display("%0t ERROR ring: ring_out_first %b with ring_out_valid %b at edge %0d (ring_rst_n %b)",
                   $time, ring_out_first, ring_out_valid, edge_count, ring_rst_n);
        end
      end
    end

    // Check that no data flit leaves without its header
    if (ring_out_valid && ring_out_first) begin
      output_position = 1;
    end else if (ring_out_valid) begin
      if (armed && (output_position == 0 || output_position >= 4)) begin
        fail($sformatf("data flit 0x%04h out at edge %0d without its header", ring_out_data, edge_count));
      end
      output_position = output_position == 0 ? 0 : output_position + 1;
    end else begin
      output_position = 0;
    end

    // Forget old history
    sampled_flit.delete(edge_count - 64);
    sampled_drop.delete(edge_count - 64);
    received_flit.delete(edge_count - 64);

    // Drive the next flit
    if (transmit_queue.size() != 0) begin
      next = transmit_queue.pop_front();
    end else begin
      next = '0;
    end
    ring_in_valid <= next.valid;
    ring_in_first <= next.first;
    ring_in_data <= next.data;
    if (next.valid && next.first) begin
      header_edge[next.frame] = edge_count + 1;
    end

    edge_count = edge_count + 1;
    -> ring_edge;
    if (next.valid && next.frame[15:14] == 2'd2) begin
      -> data_high_driven;
    end
  end

  // Check ring_out_valid between edges
  always @(negedge ring_clk) begin
    if (!ring_rst_n && ring_out_valid) begin
      fail("ring_out_valid high while ring_rst_n is low");
    end
  end

  // Queue one flit
  task automatic push_flit(input bit valid, input bit first, input logic [15:0] data, input int position);
    flit_t flit;
    flit.valid = valid;
    flit.first = first;
    flit.data = data;
    flit.frame = {position[1:0], frame_number[13:0]};
    transmit_queue.push_back(flit);
  endtask

  // Wait for the transmitter to empty
  task automatic wait_idle();
    while (transmit_queue.size() != 0) begin
      @(ring_edge);
    end
  endtask

  // Serve one frame at a time
  // Every access runs in this one process, so callers only post a request
  // and wait for the answer.
  bit          request_pending;
  bit          server_busy;
  logic [1:0]  request_opcode;
  logic [5:0]  request_hop;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic [15:0] request_status;
  logic [15:0] response_header;
  logic [31:0] response_data;
  logic [15:0] response_status;
  bit          response_complete;

  initial begin
    request_pending = 0;
    server_busy = 0;
    forever begin
      @(ring_edge);
      if (request_pending) begin
        serve();
        request_pending = 0;
      end
    end
  end

  // Send the frame and collect what comes back
  // The header is sampled at edge h, so the returned flits are due at edges
  // h+2 to h+5. A frame is complete when all four are there in order.
  task automatic serve();
    int          id;
    longint      h;
    logic [16:0] flit [4];
    bit          present [4];

    wait_idle();
    frame_number++;
    id = frame_number;
    push_flit(1, 1, {request_opcode, request_hop, request_address}, 0);
    push_flit(1, 0, request_data[15:0], 1);
    push_flit(1, 0, request_data[31:16], 2);
    push_flit(1, 0, request_status, 3);
    while (!header_edge.exists({2'd0, id[13:0]})) begin
      @(ring_edge);
    end
    h = header_edge[{2'd0, id[13:0]}];
    header_edge.delete({2'd0, id[13:0]});
    while (edge_count <= h + 5) begin
      @(ring_edge);
    end
    response_complete = 1;
    for (int i = 0; i < 4; i++) begin
      present[i] = received_flit.exists(h + 2 + i);
      flit[i] = present[i] ? received_flit[h + 2 + i] : 17'd0;
      if (!present[i] || flit[i][16] != (i == 0)) begin
        response_complete = 0;
      end
    end
    response_header = flit[0][15:0];
    response_data = {flit[2][15:0], flit[1][15:0]};
    response_status = flit[3][15:0];
    if (response_complete) begin
      returned_frames++;
    end

    // Check an access executed by this node
    if (response_complete && request_hop == 6'd1 && request_opcode < 2) begin
      if (response_header != {request_opcode, 6'd0, request_address}) begin
        fail($sformatf("access to 0x%02h came back with header 0x%04h", request_address, response_header));
      end
      if (response_status[15:2] != 0) begin
        fail($sformatf("access to 0x%02h came back with status 0x%04h", request_address, response_status));
      end
    end
  endtask

  // Post one frame and wait for it
  task automatic access(input logic [1:0] opcode, input logic [5:0] hop, input logic [7:0] address,
                        input logic [31:0] data, input logic [15:0] status,
                        output logic [15:0] header_out, output logic [31:0] data_out,
                        output logic [15:0] status_out, output bit complete);
    while (server_busy) begin
      @(ring_edge);
    end
    server_busy = 1;
    request_opcode = opcode;
    request_hop = hop;
    request_address = address;
    request_data = data;
    request_status = status;
    request_pending = 1;
    while (request_pending) begin
      @(ring_edge);
    end
    header_out = response_header;
    data_out = response_data;
    status_out = response_status;
    complete = response_complete;
    server_busy = 0;
  endtask

  // Read a register of the node at hop one
  task automatic read(input logic [7:0] address, output logic [31:0] value, output logic [1:0] code, output bit complete);
    logic [15:0] header;
    logic [15:0] status;
    access(2'd0, 6'd1, address, 32'h0, 16'h0, header, value, status, complete);
    code = status[1:0];
  endtask

  // Write a register of the node at hop one
  task automatic write(input logic [7:0] address, input logic [31:0] value, output logic [1:0] code, output bit complete);
    logic [15:0] header;
    logic [15:0] status;
    logic [31:0] data_back;
    access(2'd1, 6'd1, address, value, 16'h0, header, data_back, status, complete);
    code = status[1:0];
  endtask

endmodule
