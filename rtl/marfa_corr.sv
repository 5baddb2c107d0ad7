// Marfa-CORR correlator bank

module marfa_corr #(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         rst_axil_n,
  input  logic         div2_phase,

  input  logic [15:0]  smp_tdata,
  input  logic         smp_tvalid,
  output logic         smp_tready,

  input  logic         fft_valid,
  input  logic         fft_sof,
  input  logic [47:0]  fft_data,
  output logic         prod_valid,
  output logic         prod_sof,
  output logic [63:0]  prod_data,

  output logic [63:0]  dump_tdata,
  output logic         dump_tvalid,
  input  logic         dump_tready,
  output logic         dump_tlast,
  output logic [10:0]  dump_tuser,

  input  logic [15:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [15:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int CHANNELS = 16 * LANES;

  logic core_reset;
  logic host_reset_sync;
  logic host_reset;

  // Host registers
  logic                    track;
  logic                    search;
  logic                    bank;
  logic [CHANNELS-1:0]     channel_enable;
  logic [LANES-1:0][17:0]  lane_config;
  logic [255:0]            staging;

  // Host memory ports
  logic                    context_valid;
  logic                    context_write;
  logic [7:0]              context_address;
  logic [1:0]              context_part;
  logic                    context_done;
  logic [31:0]             context_read_data;
  logic                    code_valid;
  logic [8:0]              code_address;
  logic                    code_done;
  logic                    spectra_valid;
  logic                    spectra_bank;
  logic [7:0]              spectra_address;
  logic                    spectra_done;
  logic                    spectra_error;

  // Sample replay
  logic                    overrun;
  logic                    block_ready;
  logic                    replay_start;
  logic                    block_release;
  logic [3:0]              sample_data;
  logic                    sample_valid;
  logic                    sample_last;

  // Sequencer
  logic [CHANNELS-1:0]     channel_busy;
  logic [3:0]              pass_number;
  logic                    replaying;
  logic [LANES-1:0]        lane_active;
  logic                    swap;
  logic                    capture;
  logic [LANES-1:0]        load_state;
  logic [LANES-1:0]        load_rate;
  logic [80:0]             context_bus;
  logic [LANES-1:0]        writeback_select;
  logic [LANES-1:0][80:0]  writeback_state;
  logic                    dump_empty;
  logic [7:0]              capture_base;

  // Code window
  logic                    fetch_valid;
  logic [3:0]              fetch_lane;
  logic [11:0]             fetch_chip;
  logic [4:0]              fetch_code;
  logic [LANES-1:0]        window_load;
  logic [143:0]            window_data;

  logic [LANES-1:0][7:0][23:0] accumulator_i;
  logic [LANES-1:0][7:0][23:0] accumulator_q;
  logic [LANES-1:0]            lane_gated_clk;
  logic [LANES-1:0]            segment_request;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Reset synchronizers
  reset_sync u_core_reset (
    .clk         (clk),
    .reset_pin_n (rst_core_n),
    .reset       (core_reset)
  );

  reset_sync u_host_reset (
    .clk         (clk),
    .reset_pin_n (rst_axil_n),
    .reset       (host_reset_sync)
  );

  // Start and end the host reset with a bus cycle. The host logic then
  // takes it only at bus edges, so no axil output changes between them,
  // where the two-cycle port paths would not hold.
  always_ff @(posedge clk) begin
    if (~div2_phase) begin
      host_reset <= host_reset_sync;
    end
  end

  host_if #(
    .LANES (LANES)
  ) u_host_if (
    .clk               (clk),
    .reset             (host_reset),
    .test_enable       (scan_en),
    .div2_phase        (div2_phase),
    .axil_awaddr       (axil_awaddr),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_bresp        (axil_bresp),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_araddr       (axil_araddr),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .track             (track),
    .search            (search),
    .bank              (bank),
    .channel_enable    (channel_enable),
    .lane_config       (lane_config),
    .channel_busy      (channel_busy),
    .overrun           (overrun),
    .replaying         (replaying),
    .pass_number       (pass_number),
    .context_valid     (context_valid),
    .context_write     (context_write),
    .context_address   (context_address),
    .context_part      (context_part),
    .context_done      (context_done),
    .context_read_data (context_read_data),
    .code_valid        (code_valid),
    .code_address      (code_address),
    .code_done         (code_done),
    .spectra_valid     (spectra_valid),
    .spectra_bank      (spectra_bank),
    .spectra_address   (spectra_address),
    .spectra_done      (spectra_done),
    .spectra_error     (spectra_error),
    .staging           (staging)
  );

  smp_buffer u_smp_buffer (
    .clk           (clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .smp_tdata     (smp_tdata),
    .smp_tvalid    (smp_tvalid),
    .smp_tready    (smp_tready),
    .track         (track),
    .overrun       (overrun),
    .block_ready   (block_ready),
    .replay_start  (replay_start),
    .block_release (block_release),
    .sample_data   (sample_data),
    .sample_valid  (sample_valid),
    .sample_last   (sample_last)
  );

  pass_seq #(
    .LANES (LANES)
  ) u_pass_seq (
    .clk                (clk),
    .core_reset         (core_reset),
    .host_reset         (host_reset),
    .test_enable        (scan_en),
    .block_ready        (block_ready),
    .replay_last        (sample_last),
    .replay_start       (replay_start),
    .block_release      (block_release),
    .channel_enable     (channel_enable),
    .channel_busy       (channel_busy),
    .pass_number        (pass_number),
    .replaying          (replaying),
    .context_valid      (context_valid),
    .context_write      (context_write),
    .context_address    (context_address),
    .context_part       (context_part),
    .context_write_data (staging[127:0]),
    .context_done       (context_done),
    .context_read_data  (context_read_data),
    .lane_active        (lane_active),
    .swap               (swap),
    .capture            (capture),
    .load_state         (load_state),
    .load_rate          (load_rate),
    .context_bus        (context_bus),
    .writeback_select   (writeback_select),
    .writeback_state    (writeback_state),
    .dump_empty         (dump_empty),
    .capture_base       (capture_base),
    .fetch_valid        (fetch_valid),
    .fetch_lane         (fetch_lane),
    .fetch_chip         (fetch_chip),
    .fetch_code         (fetch_code)
  );

  code_fetch #(
    .LANES (LANES)
  ) u_code_fetch (
    .clk          (clk),
    .core_reset   (core_reset),
    .host_reset   (host_reset),
    .test_enable  (scan_en),
    .fetch_valid  (fetch_valid),
    .fetch_lane   (fetch_lane),
    .fetch_chip   (fetch_chip),
    .fetch_code   (fetch_code),
    .window_load  (window_load),
    .window_data  (window_data),
    .code_valid   (code_valid),
    .code_address (code_address),
    .code_data    (staging),
    .code_done    (code_done)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    corr_lane u_lane (
      .clk              (clk),
      .reset            (core_reset),
      .test_enable      (scan_en),
      .sample_data      (sample_data),
      .sample_valid     (sample_valid),
      .active           (lane_active[l]),
      .swap             (swap),
      .capture          (capture),
      .load_state       (load_state[l]),
      .load_rate        (load_rate[l]),
      .context_bus      (context_bus),
      .writeback_select (writeback_select[l]),
      .writeback_state  (writeback_state[l]),
      .window_load      (window_load[l]),
      .window_data      (window_data),
      .lane_config      (lane_config[l]),
      .accumulator_i    (accumulator_i[l]),
      .accumulator_q    (accumulator_q[l]),
      .segment_request  (segment_request[l]),
      .lane_gated_clk   (lane_gated_clk[l])
    );
  end

  dump_out #(
    .LANES (LANES)
  ) u_dump_out (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .capture         (capture),
    .capture_base    (capture_base),
    .lane_ran        (lane_active),
    .lane_clk        (lane_gated_clk),
    .segment_request (segment_request),
    .accumulator_i   (accumulator_i),
    .accumulator_q   (accumulator_q),
    .dump_empty      (dump_empty),
    .dump_tdata      (dump_tdata),
    .dump_tvalid     (dump_tvalid),
    .dump_tready     (dump_tready),
    .dump_tlast      (dump_tlast),
    .dump_tuser      (dump_tuser)
  );

  spec_mul u_spec_mul (
    .clk                   (clk),
    .reset                 (core_reset),
    .test_enable           (scan_en),
    .search_enable         (search),
    .bank_select           (bank),
    .fft_valid             (fft_valid),
    .fft_sof               (fft_sof),
    .fft_data              (fft_data),
    .prod_valid            (prod_valid),
    .prod_sof              (prod_sof),
    .prod_data             (prod_data),
    .spectra_write_valid   (spectra_valid),
    .spectra_write_bank    (spectra_bank),
    .spectra_write_address (spectra_address),
    .spectra_write_data    (staging[127:0]),
    .spectra_write_done    (spectra_done),
    .spectra_write_error   (spectra_error)
  );

endmodule
