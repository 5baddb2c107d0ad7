// AXI4-Lite host interface

module host_if #(
  parameter  int LANES    = 8,
  localparam int CHANNELS = 16 * LANES
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,
  input  logic                    div2_phase,

  input  logic [15:0]             axil_awaddr,
  input  logic                    axil_awvalid,
  output logic                    axil_awready,
  input  logic [31:0]             axil_wdata,
  input  logic [3:0]              axil_wstrb,
  input  logic                    axil_wvalid,
  output logic                    axil_wready,
  output logic [1:0]              axil_bresp,
  output logic                    axil_bvalid,
  input  logic                    axil_bready,
  input  logic [15:0]             axil_araddr,
  input  logic                    axil_arvalid,
  output logic                    axil_arready,
  output logic [31:0]             axil_rdata,
  output logic [1:0]              axil_rresp,
  output logic                    axil_rvalid,
  input  logic                    axil_rready,

  output logic                    track,
  output logic                    search,
  output logic                    bank,
  output logic [CHANNELS-1:0]     channel_enable,
  output logic [LANES-1:0][17:0]  lane_config,

  input  logic [CHANNELS-1:0]     channel_busy,
  input  logic                    overrun,
  input  logic                    replaying,
  input  logic [3:0]              pass_number,

  output logic                    context_valid,
  output logic                    context_write,
  output logic [7:0]              context_address,
  output logic [1:0]              context_part,
  input  logic                    context_done,
  input  logic [31:0]             context_read_data,

  output logic                    code_valid,
  output logic [8:0]              code_address,
  input  logic                    code_done,

  output logic                    spectra_valid,
  output logic                    spectra_bank,
  output logic [7:0]              spectra_address,
  input  logic                    spectra_done,
  input  logic                    spectra_error,

  output logic [255:0]            staging
);

  localparam logic [1:0]  OKAY        = 2'b00;
  localparam logic [1:0]  SLVERR      = 2'b10;
  localparam logic [31:0] IDENTITY    = {16'h4D43, 8'h01, 8'(LANES)};

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_EXECUTE,
    BUS_WAIT,
    BUS_RESPOND
  } bus_state_t;

  // Clocks
  logic       bus_clk;
  logic       config_clk;
  logic [7:0] staging_clk;

  // Write channel
  bus_state_t  write_state;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_accept;
  logic        address_handshake;
  logic        data_handshake;
  logic        address_held;
  logic        data_held;
  logic        write_context_pending;
  logic        write_context_request;

  // Read channel
  bus_state_t  read_state;
  logic [15:0] read_address;
  logic        read_accept;
  logic        read_context_pending;
  logic        read_context_request;
  logic        context_for_read;

  // Write decode
  logic        write_register;
  logic        write_context;
  logic        write_spectra;
  logic        write_code;
  logic [7:0]  write_word;
  logic [2:0]  write_part;
  logic        write_refused;
  logic        write_last_part;
  logic        write_staging;
  logic        register_mapped;
  logic [31:0] byte_mask;

  // Read decode
  logic        read_register;
  logic        read_context;
  logic [31:0] register_value;
  logic        register_found;

  // Registers
  logic [2:0]  control;
  logic        overrun_flag;
  logic        overrun_clear;

  // Every register loads only at the end of a bus cycle
  clk_gate u_bus_gate (
    .clk         (clk),
    .enable      (reset | div2_phase),
    .test_enable (test_enable),
    .gated_clk   (bus_clk)
  );

  clk_gate u_config_gate (
    .clk         (bus_clk),
    .enable      (reset | (write_state == BUS_EXECUTE & write_register)),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  for (genvar k = 0; k < 8; k++) begin : g_staging
    clk_gate u_staging_gate (
      .clk         (bus_clk),
      .enable      (reset | (write_staging & (write_part == 3'(k)))),
      .test_enable (test_enable),
      .gated_clk   (staging_clk[k])
    );

    logic [31:0] part;

    // Stage the part, each byte under its strobe
    always_ff @(posedge staging_clk[k]) begin
      part <= (part & ~byte_mask) | (write_data & byte_mask);
    end

    assign staging[32 * k +: 32] = part;
  end

  assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // Decode the accepted write
  assign write_register = (write_address[15:8] == 8'h00);
  assign write_context  = (write_address[15:12] == 4'h1);
  assign write_spectra  = (write_address[15:13] == 3'b001);
  assign write_code     = (write_address[15:14] == 2'b01);
  assign write_word     = write_address[11:4];
  assign write_part     = write_code ? write_address[4:2] : {1'b0, write_address[3:2]};

  // Refuse a state write while the channel is enabled or holds a context
  always_comb begin
    write_refused = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (write_word == 8'(c)) begin
        write_refused = write_context & (channel_enable[c] | channel_busy[c]);
      end
    end
  end

  assign write_last_part = write_code ? (write_part == 3'd7) : (write_part == 3'd3);
  assign write_staging   = (write_state == BUS_EXECUTE) & (write_spectra | write_code | (write_context & ~write_refused));

  always_comb begin
    register_mapped = 1'b0;
    case (write_address[7:2])
      6'h00, 6'h01, 6'h02: register_mapped = 1'b1;
      6'h04, 6'h05, 6'h06, 6'h07, 6'h08: register_mapped = 1'b1;
      6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15, 6'h16, 6'h17, 6'h18, 6'h19: register_mapped = 1'b1;
      default: register_mapped = 1'b0;
    endcase
  end

  // Write channel
  // Take the address and the data in either order, each on its own
  // handshake, and start the write once both are held.
  assign address_handshake = axil_awvalid & axil_awready;
  assign data_handshake    = axil_wvalid & axil_wready;
  assign write_accept      = (address_handshake | address_held) & (data_handshake | data_held);

  always_ff @(posedge bus_clk) begin
    if (address_handshake) begin
      write_address <= axil_awaddr;
    end
    if (data_handshake) begin
      write_data   <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
  end

  always_ff @(posedge bus_clk) begin
    if (reset) begin
      write_state   <= BUS_IDLE;
      axil_awready  <= 1'b0;
      axil_wready   <= 1'b0;
      address_held  <= 1'b0;
      data_held     <= 1'b0;
      axil_bvalid   <= 1'b0;
      axil_bresp    <= OKAY;
      code_valid    <= 1'b0;
      spectra_valid <= 1'b0;
    end else begin
      case (write_state)
        BUS_IDLE: begin
          axil_awready <= ~(address_held | address_handshake);
          axil_wready  <= ~(data_held | data_handshake);
          if (address_handshake) begin
            address_held <= 1'b1;
          end
          if (data_handshake) begin
            data_held <= 1'b1;
          end
          if (write_accept) begin
            axil_awready <= 1'b0;
            axil_wready  <= 1'b0;
            address_held <= 1'b0;
            data_held    <= 1'b0;
            write_state  <= BUS_EXECUTE;
          end
        end

        BUS_EXECUTE: begin
          if (write_register) begin
            axil_bvalid <= 1'b1;
            axil_bresp  <= register_mapped ? OKAY : SLVERR;
            write_state <= BUS_RESPOND;
          end else if (write_context & write_refused) begin
            axil_bvalid <= 1'b1;
            axil_bresp  <= SLVERR;
            write_state <= BUS_RESPOND;
          end else if ((write_context | write_spectra | write_code) & ~write_last_part) begin
            axil_bvalid <= 1'b1;
            axil_bresp  <= OKAY;
            write_state <= BUS_RESPOND;
          end else if (write_context) begin
            write_state <= BUS_WAIT;
          end else if (write_spectra) begin
            spectra_valid <= 1'b1;
            write_state   <= BUS_WAIT;
          end else if (write_code) begin
            code_valid  <= 1'b1;
            write_state <= BUS_WAIT;
          end else begin
            axil_bvalid <= 1'b1;
            axil_bresp  <= SLVERR;
            write_state <= BUS_RESPOND;
          end
        end

        BUS_WAIT: begin
          if (spectra_valid & spectra_done) begin
            spectra_valid <= 1'b0;
            axil_bvalid   <= 1'b1;
            axil_bresp    <= spectra_error ? SLVERR : OKAY;
            write_state   <= BUS_RESPOND;
          end
          if (code_valid & code_done) begin
            code_valid  <= 1'b0;
            axil_bvalid <= 1'b1;
            axil_bresp  <= OKAY;
            write_state <= BUS_RESPOND;
          end
          if (context_valid & context_done & ~context_for_read) begin
            axil_bvalid <= 1'b1;
            axil_bresp  <= OKAY;
            write_state <= BUS_RESPOND;
          end
        end

        default: begin
          if (axil_bready) begin
            axil_bvalid  <= 1'b0;
            axil_awready <= 1'b1;
            axil_wready  <= 1'b1;
            write_state  <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge bus_clk) begin
    if (write_state == BUS_EXECUTE) begin
      code_address    <= write_address[13:5];
      spectra_bank    <= write_address[12];
      spectra_address <= write_address[11:4];
    end
  end

  // Update registers under their byte strobes
  assign overrun_clear = (write_state == BUS_EXECUTE) & write_register & (write_address[7:2] == 6'h02)
                         & write_strobe[0] & write_data[0];

  always_ff @(posedge config_clk) begin
    if (reset) begin
      control        <= '0;
      channel_enable <= '0;
      lane_config    <= '0;
    end else begin
      if (write_address[7:2] == 6'h01 && write_strobe[0]) begin
        control <= write_data[2:0];
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (write_address[7:2] == 6'(4 + c / 32) && write_strobe[(c % 32) / 8]) begin
          channel_enable[c] <= write_data[c % 32];
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (write_address[7:2] == 6'(16 + l)) begin
          if (write_strobe[0]) begin
            lane_config[l][7:0] <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            lane_config[l][15:8] <= write_data[15:8];
          end
          if (write_strobe[2]) begin
            lane_config[l][17:16] <= write_data[17:16];
          end
        end
      end
    end
  end

  assign track  = control[0];
  assign search = control[1];
  assign bank   = control[2];

  // Hold each overrun until written 1 to clear, a new one winning
  always_ff @(posedge bus_clk) begin
    if (reset) begin
      overrun_flag <= 1'b0;
    end else begin
      overrun_flag <= (overrun_flag & ~overrun_clear) | overrun;
    end
  end

  // Read registers
  always_comb begin
    register_value = '0;
    register_found = 1'b1;
    case (read_address[7:2])
      6'h00: register_value = IDENTITY;
      6'h01: register_value = {29'b0, control};
      6'h02: register_value = {24'b0, pass_number, 2'b0, replaying, overrun_flag};
      6'h04, 6'h05, 6'h06, 6'h07, 6'h08: begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (read_address[7:2] == 6'(4 + c / 32)) begin
            register_value[c % 32] = channel_enable[c];
          end
        end
      end
      6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15, 6'h16, 6'h17, 6'h18, 6'h19: begin
        for (int l = 0; l < LANES; l++) begin
          if (read_address[7:2] == 6'(16 + l)) begin
            register_value[17:0] = lane_config[l];
          end
        end
      end
      default: register_found = 1'b0;
    endcase
  end

  assign read_register = (read_address[15:8] == 8'h00);
  assign read_context  = (read_address[15:12] == 4'h1);

  // Read channel
  assign read_accept = axil_arvalid & axil_arready;

  always_ff @(posedge bus_clk) begin
    if (read_accept) begin
      read_address <= axil_araddr;
    end
  end

  always_ff @(posedge bus_clk) begin
    if (reset) begin
      read_state   <= BUS_IDLE;
      axil_arready <= 1'b0;
      axil_rvalid  <= 1'b0;
      axil_rresp   <= OKAY;
    end else begin
      case (read_state)
        BUS_IDLE: begin
          axil_arready <= 1'b1;
          if (read_accept) begin
            axil_arready <= 1'b0;
            read_state   <= BUS_EXECUTE;
          end
        end

        BUS_EXECUTE: begin
          if (read_context) begin
            read_state <= BUS_WAIT;
          end else begin
            axil_rvalid <= 1'b1;
            axil_rresp  <= (read_register & register_found) ? OKAY : SLVERR;
            read_state  <= BUS_RESPOND;
          end
        end

        BUS_WAIT: begin
          if (context_valid & context_done & context_for_read) begin
            axil_rvalid <= 1'b1;
            axil_rresp  <= OKAY;
            read_state  <= BUS_RESPOND;
          end
        end

        default: begin
          if (axil_rready) begin
            axil_rvalid  <= 1'b0;
            axil_arready <= 1'b1;
            read_state   <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge bus_clk) begin
    if (read_state == BUS_EXECUTE) begin
      axil_rdata <= (read_register & register_found) ? register_value : 32'd0;
    end else if (read_state == BUS_WAIT) begin
      axil_rdata <= context_read_data;
    end
  end

  // Share the context port between the two channels, writes first
  assign write_context_request = (write_state == BUS_EXECUTE) & write_context & ~write_refused & write_last_part;
  assign read_context_request  = (read_state == BUS_EXECUTE) & read_context;

  always_ff @(posedge bus_clk) begin
    if (reset) begin
      context_valid         <= 1'b0;
      context_write         <= 1'b0;
      context_for_read      <= 1'b0;
      write_context_pending <= 1'b0;
      read_context_pending  <= 1'b0;
    end else begin
      if (write_context_request) begin
        write_context_pending <= 1'b1;
      end
      if (read_context_request) begin
        read_context_pending <= 1'b1;
      end
      if (context_valid) begin
        if (context_done) begin
          context_valid <= 1'b0;
        end
      end else if (~context_done) begin
        if (write_context_pending) begin
          context_valid         <= 1'b1;
          context_write         <= 1'b1;
          context_for_read      <= 1'b0;
          write_context_pending <= 1'b0;
        end else if (read_context_pending) begin
          context_valid        <= 1'b1;
          context_write        <= 1'b0;
          context_for_read     <= 1'b1;
          read_context_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge bus_clk) begin
    if (~context_valid & ~context_done) begin
      if (write_context_pending) begin
        context_address <= write_address[11:4];
        context_part    <= write_address[3:2];
      end else begin
        context_address <= read_address[11:4];
        context_part    <= read_address[3:2];
      end
    end
  end

  // Note the first host reset taken at a bus edge
  // The bus checks wait for it, because before it the registers and the
  // gate's latch may hold any value. The register drives only assertions,
  // so synthesis removes it.
  logic reset_taken = 1'b0;

  always_ff @(posedge clk) begin
    if (reset & div2_phase)
      reset_taken <= 1'b1;
  end

  // Check the two-cycle paths: registers fed by the bus and the outputs
  // change only at the end of a cycle with div2_phase high, in reset too
  assert property (@(posedge clk) disable iff (~reset_taken)
                   $changed(write_address) |-> $past(div2_phase));
  assert property (@(posedge clk) disable iff (~reset_taken)
                   $changed(write_data) |-> $past(div2_phase));
  assert property (@(posedge clk) disable iff (~reset_taken)
                   $changed(write_strobe) |-> $past(div2_phase));
  assert property (@(posedge clk) disable iff (~reset_taken)
                   $changed(read_address) |-> $past(div2_phase));
  assert property (@(posedge clk) disable iff (~reset_taken)
                   $changed(write_state) |-> $past(div2_phase));
  assert property (@(posedge clk) disable iff (~reset_taken)
                   $changed(read_state) |-> $past(div2_phase));
  assert property (@(posedge clk) disable iff (~reset_taken)
                   $changed(axil_awready) |-> $past(div2_phase));
  assert property (@(posedge clk) disable iff (~reset_taken)
                   $changed(axil_wready) |-> $past(div2_phase));
  assert property (@(posedge clk) disable iff (~reset_taken)
                   $changed(axil_bvalid) |-> $past(div2_phase));
  assert property (@(posedge clk) disable iff (~reset_taken)
                   $changed(axil_bresp) |-> $past(div2_phase));
  assert property (@(posedge clk) disable iff (~reset_taken)
                   $changed(axil_arready) |-> $past(div2_phase));
  assert property (@(posedge clk) disable iff (~reset_taken)
                   $changed(axil_rvalid) |-> $past(div2_phase));
  assert property (@(posedge clk) disable iff (~reset_taken)
                   $changed(axil_rdata) |-> $past(div2_phase));
  assert property (@(posedge clk) disable iff (~reset_taken)
                   $changed(axil_rresp) |-> $past(div2_phase));

  // Check that the reset itself starts and ends with a bus cycle
  assert property (@(posedge clk) disable iff ($isunknown(reset))
                   $changed(reset) |-> ~$past(div2_phase));

endmodule
