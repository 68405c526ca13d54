// Ring register file

module mpf_regs (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            access_valid,
  input  logic            access_write,
  input  logic [7:0]      access_address,
  output logic [1:0]      access_status,
  output logic [31:0]     read_data,
  input  logic            write_valid,
  input  logic [7:0]      write_address,
  input  logic [31:0]     write_data,
  output logic            transfer_request,
  input  logic            transfer_acknowledge,
  input  logic            core_configured,
  output logic            transfer_train_enable,
  output logic            transfer_lookup_enable,
  output logic [2:0]      transfer_threshold1,
  output logic [2:0]      transfer_threshold2,
  output logic [2:0]      transfer_threshold3,
  output logic [1:0]      transfer_depth_limit,
  output logic [7:0]      transfer_train_match,
  output logic [7:0]      transfer_train_mask,
  output logic [7:0]      transfer_lookup_match,
  output logic [7:0]      transfer_lookup_mask,
  output logic            transfer_clear,
  output logic            snapshot_request,
  input  logic            snapshot_acknowledge,
  input  logic [8*32-1:0] snapshot_counters
);

  localparam logic [7:0]  ADDRESS_ID            = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL       = 8'h01;
  localparam logic [7:0]  ADDRESS_THRESHOLD     = 8'h02;
  localparam logic [7:0]  ADDRESS_DEPTH_LIMIT   = 8'h03;
  localparam logic [7:0]  ADDRESS_TRAIN_SOURCE  = 8'h04;
  localparam logic [7:0]  ADDRESS_LOOKUP_SOURCE = 8'h05;
  localparam logic [7:0]  ADDRESS_COMMAND       = 8'h06;
  localparam logic [7:0]  ADDRESS_STATUS        = 8'h07;
  localparam logic [31:0] BLOCK_ID              = 32'h4D50_4601;
  localparam logic [1:0]  STATUS_OK             = 2'd1;
  localparam logic [1:0]  STATUS_CORE_RESET     = 2'd2;
  localparam logic [1:0]  STATUS_ERROR          = 2'd3;

  logic             register_clk;
  logic             register_enable;
  logic             transfer_acknowledge_sync;
  logic             configured_sync;
  logic             snapshot_acknowledge_sync;
  logic             train_enable;
  logic             lookup_enable;
  logic [2:0]       threshold1;
  logic [2:0]       threshold2;
  logic [2:0]       threshold3;
  logic [1:0]       depth_limit;
  logic [7:0]       train_match;
  logic [7:0]       train_mask;
  logic [7:0]       lookup_match;
  logic [7:0]       lookup_mask;
  logic             counter_address;
  logic             config_address;
  logic             config_write;
  logic             command_write;
  logic             clear_command;
  logic             snapshot_command;
  logic             transfer_pending;
  logic             clear_pending;
  logic             transfer_start;
  logic             snapshot_pending;
  logic             snapshot_valid;
  logic             snapshot_start;
  logic [7:0][31:0] counter_bank;
  logic [31:0]      counter_word;
  logic [31:0]      status_word;
  logic [31:0]      register_word;

  // Synchronize the core's handshake outputs
  mpf_sync #(.STAGES(2)) u_transfer_acknowledge_sync (
    .clk (clk),
    .d   (transfer_acknowledge),
    .q   (transfer_acknowledge_sync)
  );

  mpf_sync #(.STAGES(2)) u_configured_sync (
    .clk (clk),
    .d   (core_configured),
    .q   (configured_sync)
  );

  mpf_sync #(.STAGES(2)) u_snapshot_acknowledge_sync (
    .clk (clk),
    .d   (snapshot_acknowledge),
    .q   (snapshot_acknowledge_sync)
  );

  // Decode the address
  assign counter_address = (access_address[7:3] == 5'b00010);
  assign config_address  = (access_address >= ADDRESS_CONTROL) & (access_address <= ADDRESS_LOOKUP_SOURCE);

  always_comb begin
    access_status = STATUS_ERROR;
    if (counter_address & !access_write) begin
      access_status = configured_sync ? STATUS_OK : STATUS_CORE_RESET;
    end else if (access_address == ADDRESS_COMMAND) begin
      access_status = (configured_sync | !access_write) ? STATUS_OK : STATUS_CORE_RESET;
    end else if (config_address) begin
      access_status = STATUS_OK;
    end else if ((access_address == ADDRESS_ID) | (access_address == ADDRESS_STATUS)) begin
      access_status = access_write ? STATUS_ERROR : STATUS_OK;
    end
  end

  // Decode the write
  assign config_write     = write_valid & (write_address >= ADDRESS_CONTROL) & (write_address <= ADDRESS_LOOKUP_SOURCE);
  assign command_write    = write_valid & (write_address == ADDRESS_COMMAND);
  assign clear_command    = command_write & write_data[0];
  assign snapshot_command = command_write & write_data[1];

  // Start a configuration transfer
  // The ring pushes after its own reset (pending resets to 1), after a
  // configuration write or clear, and whenever the core is not configured.
  // The start waits for the acknowledge to fall, so a core that is still
  // answering an earlier request never sees the transfer register change.
  assign transfer_start = !reset & !transfer_request & !transfer_acknowledge_sync & (transfer_pending | !configured_sync);

  // Gate the register file clock
  assign register_enable = reset | access_valid | write_valid | transfer_start;

  mpf_clock_gate u_register_gate (
    .clk       (clk),
    .enable    (register_enable),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  // Write the configuration registers
  always_ff @(posedge register_clk) begin
    if (reset) begin
      train_enable  <= 1'b1;
      lookup_enable <= 1'b1;
      threshold1    <= 3'd1;
      threshold2    <= 3'd1;
      threshold3    <= 3'd1;
      depth_limit   <= 2'd3;
      train_match   <= 8'd0;
      train_mask    <= 8'd0;
      lookup_match  <= 8'd0;
      lookup_mask   <= 8'd0;
    end else if (write_valid) begin
      case (write_address)
        ADDRESS_CONTROL: begin
          train_enable  <= write_data[0];
          lookup_enable <= write_data[1];
        end
        ADDRESS_THRESHOLD: begin
          threshold1 <= write_data[2:0];
          threshold2 <= write_data[6:4];
          threshold3 <= write_data[10:8];
        end
        ADDRESS_DEPTH_LIMIT: begin
          depth_limit <= write_data[1:0];
        end
        ADDRESS_TRAIN_SOURCE: begin
          train_match <= write_data[7:0];
          train_mask  <= write_data[15:8];
        end
        ADDRESS_LOOKUP_SOURCE: begin
          lookup_match <= write_data[7:0];
          lookup_mask  <= write_data[15:8];
        end
        default: begin
        end
      endcase
    end
  end

  // Load the transfer register
  // It has no reset because it must hold still while the request is high.
  always_ff @(posedge register_clk) begin
    if (transfer_start) begin
      transfer_train_enable  <= train_enable;
      transfer_lookup_enable <= lookup_enable;
      transfer_threshold1    <= threshold1;
      transfer_threshold2    <= threshold2;
      transfer_threshold3    <= threshold3;
      transfer_depth_limit   <= depth_limit;
      transfer_train_match   <= train_match;
      transfer_train_mask    <= train_mask;
      transfer_lookup_match  <= lookup_match;
      transfer_lookup_mask   <= lookup_mask;
      transfer_clear         <= clear_pending;
    end
  end

  // Run the transfer handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      transfer_request <= 1'b0;
    end else if (transfer_start) begin
      transfer_request <= 1'b1;
    end else if (transfer_acknowledge_sync) begin
      transfer_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      transfer_pending <= 1'b1;
    end else if (config_write | clear_command) begin
      transfer_pending <= 1'b1;
    end else if (transfer_start) begin
      transfer_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_pending <= 1'b0;
    end else if (clear_command) begin
      clear_pending <= 1'b1;
    end else if (transfer_start) begin
      clear_pending <= 1'b0;
    end
  end

  // Run the snapshot handshake
  assign snapshot_start = snapshot_pending & !snapshot_request & !snapshot_acknowledge_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_acknowledge_sync) begin
      snapshot_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_pending <= 1'b0;
    end else if (snapshot_command) begin
      snapshot_pending <= 1'b1;
    end else if (snapshot_start) begin
      snapshot_pending <= 1'b0;
    end
  end

  // Mark the snapshot bank valid
  // The bank only changes after a new request rises, so it is stable while
  // this flag is set, and the flag qualifies every counter read below.
  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_valid <= 1'b0;
    end else if (snapshot_start | !configured_sync) begin
      snapshot_valid <= 1'b0;
    end else if (snapshot_request & snapshot_acknowledge_sync) begin
      snapshot_valid <= 1'b1;
    end
  end

  // Select the read value
  assign counter_bank = snapshot_counters;
  assign counter_word = snapshot_valid ? counter_bank[access_address[2:0]] : 32'd0;

  assign status_word = {28'd0,
                        snapshot_valid,
                        snapshot_pending | snapshot_request | snapshot_acknowledge_sync,
                        transfer_pending | transfer_request | transfer_acknowledge_sync,
                        configured_sync};

  always_comb begin
    register_word = 32'd0;
    case (access_address)
      ADDRESS_ID: begin
        register_word = BLOCK_ID;
      end
      ADDRESS_CONTROL: begin
        register_word[1:0] = {lookup_enable, train_enable};
      end
      ADDRESS_THRESHOLD: begin
        register_word[10:0] = {threshold3, 1'b0, threshold2, 1'b0, threshold1};
      end
      ADDRESS_DEPTH_LIMIT: begin
        register_word[1:0] = depth_limit;
      end
      ADDRESS_TRAIN_SOURCE: begin
        register_word[15:0] = {train_mask, train_match};
      end
      ADDRESS_LOOKUP_SOURCE: begin
        register_word[15:0] = {lookup_mask, lookup_match};
      end
      ADDRESS_STATUS: begin
        register_word = status_word;
      end
      default: begin
        if (counter_address) begin
          register_word = counter_word;
        end
      end
    endcase
  end

  // Capture the read data
  always_ff @(posedge register_clk) begin
    if (access_valid & !access_write) begin
      read_data <= (access_status == STATUS_OK) ? register_word : 32'd0;
    end
  end

endmodule
