// Marfa-CORR top-level testbench

`timescale 1ns/1ps

module marfa_corr_tb;

  import marfa_tb_pkg::*;

  localparam int SNAPSHOT_DELAY = 600;
  localparam int POWER_OFFSET = 20000;
  localparam int POWER_LENGTH = 20500;

  // block ports
  logic        clk = 0;
  logic        rst_core_n = 0;
  logic        rst_axil_n = 0;
  logic        div2_phase = 0;
  logic [15:0] smp_tdata;
  logic        smp_tvalid;
  logic        smp_tready;
  logic        fft_valid;
  logic        fft_sof;
  logic [47:0] fft_data;
  logic        prod_valid;
  logic        prod_sof;
  logic [63:0] prod_data;
  logic [63:0] dump_tdata;
  logic        dump_tvalid;
  logic        dump_tready;
  logic        dump_tlast;
  logic [10:0] dump_tuser;
  logic [15:0] axil_awaddr;
  logic        axil_awvalid;
  logic        axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [15:0] axil_araddr;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready;
  logic        scan_en = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  marfa_corr dut (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .rst_axil_n   (rst_axil_n),
    .div2_phase   (div2_phase),
    .smp_tdata    (smp_tdata),
    .smp_tvalid   (smp_tvalid),
    .smp_tready   (smp_tready),
    .fft_valid    (fft_valid),
    .fft_sof      (fft_sof),
    .fft_data     (fft_data),
    .prod_valid   (prod_valid),
    .prod_sof     (prod_sof),
    .prod_data    (prod_data),
    .dump_tdata   (dump_tdata),
    .dump_tvalid  (dump_tvalid),
    .dump_tready  (dump_tready),
    .dump_tlast   (dump_tlast),
    .dump_tuser   (dump_tuser),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  axil_master u_host (
    .clk          (clk),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready)
  );

  sample_source u_samples (
    .clk        (clk),
    .smp_tdata  (smp_tdata),
    .smp_tvalid (smp_tvalid),
    .smp_tready (smp_tready)
  );

  dump_sink u_dumps (
    .clk         (clk),
    .dump_tdata  (dump_tdata),
    .dump_tvalid (dump_tvalid),
    .dump_tready (dump_tready),
    .dump_tlast  (dump_tlast),
    .dump_tuser  (dump_tuser)
  );

  fft_source u_fft (
    .clk       (clk),
    .fft_valid (fft_valid),
    .fft_sof   (fft_sof),
    .fft_data  (fft_data)
  );

  product_checker u_products (
    .clk        (clk),
    .fft_valid  (fft_valid),
    .fft_sof    (fft_sof),
    .fft_data   (fft_data),
    .prod_valid (prod_valid),
    .prod_sof   (prod_sof),
    .prod_data  (prod_data)
  );

  // plusargs
  string test_name = "";
  string case_root = "tests/cases";
  int    seed = 1;

  // Clock and bus phase. The bench drives and samples at falling edges.

  real high_ns = 0.470;
  real low_ns = 0.471;

  initial begin : clock
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1;
      cycle++;
      #(high_ns);
      clk = 0;
      div2_phase = cycle[0];
    end
  end

  // time helpers

  task automatic wait_cycles(longint count);
    longint target;
    target = cycle + count;
    if (count > 8)
      #(real'(count - 4) * period_ns);
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic wait_until(longint edge_number);
    if (edge_number > cycle)
      wait_cycles(edge_number - cycle);
  endtask

  // resets

  task automatic assert_core_reset();
    @(negedge clk);
    rst_core_n = 0;
    core_fall = cycle + 1;
    core_held = 1;
    note("rst_core_n low");
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_core_n = 1;
    core_rise = cycle + 1;
    core_held = 0;
    note("rst_core_n high");
  endtask

  // The host reset pin changes in a cycle that ends on a bus edge, as a
  // reset made in the bus clock domain would, unless the pin is to fall in a
  // cycle with div2_phase low.
  task automatic assert_host_reset(bit phase_high = 1);
    @(negedge clk);
    while (cycle[0] != phase_high)
      @(negedge clk);
    rst_axil_n = 0;
    host_fall = cycle + 1;
    host_held = 1;
    lane_cfg_change_start = cycle;
    u_host.abort_all();
    track_known = -1;
    search_known = -1;
    bank_known = -1;
    overrun_known = -1;
    note("rst_axil_n low");
  endtask

  task automatic release_host_reset(bit phase_high = 1);
    @(negedge clk);
    while (cycle[0] != phase_high)
      @(negedge clk);
    rst_axil_n = 1;
    host_rise = cycle + 1;
    host_held = 0;
    note("rst_axil_n high");
  endtask

  // clear the register mirror
  task automatic settle_host_reset();
    wait_until(reset_edge(1, host_fall) + 2);
    lane_cfg_change_end = cycle;
    ctrl_register = 0;
    for (int i = 0; i < 5; i++)
      chan_en_register[i] = 0;
    for (int i = 0; i < MAX_LANES; i++)
      lane_cfg_register[i] = 0;
    track_known = 0;
    search_known = 0;
    bank_known = 0;
    overrun_known = 0;
  endtask

  // Check that the AXI4-Lite outputs change only at edges that end a cycle
  // with div2_phase high, in and out of reset. A change from an unknown value
  // is allowed. Before the first host reset has acted, the values of a
  // two-state start count as unknown.
  logic [40:0] bus_outputs_before = 0;
  bit          bus_outputs_judged = 0;
  logic        phase_at_edge = 0;

  function automatic string bus_outputs_text(logic [40:0] value);
    return $sformatf("awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b rdata %h", value[40],
                     value[39], value[38], value[37:36], value[35], value[34], value[33:32], value[31:0]);
  endfunction

  always @(posedge clk)
    phase_at_edge = div2_phase;

  always @(negedge clk) begin
    logic [40:0] outputs;
    logic [40:0] changed;
    outputs = {axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rresp, axil_rdata};
    for (int b = 0; b < 41; b++)
      changed[b] = !$isunknown(bus_outputs_before[b]) && outputs[b] !== bus_outputs_before[b];
    if (bus_outputs_judged && changed != 0 && !phase_at_edge)
      fail($sformatf("AXI4-Lite outputs changed at edge %0d, which ends a cycle with div2_phase low: %s, were %s",
                     cycle, bus_outputs_text(outputs), bus_outputs_text(bus_outputs_before)));
    bus_outputs_before = outputs;
    bus_outputs_judged = reset_phase(1, cycle + 1) != 3;
  end

  // case files

  logic [127:0] meta_file [0:1023];
  logic [47:0]  host_file [0:16383];
  logic [15:0]  sample_file [0:16383];
  logic [79:0]  dump_file [0:16383];
  logic [51:0]  fft_file [0:32767];
  logic [31:0]  frame_file [0:255];
  logic [67:0]  prod_file [0:32767];
  int meta_count = 0;
  int host_count = 0;
  int sample_count = 0;
  int dump_count = 0;
  int fft_count = 0;
  int frame_count = 0;
  int prod_count = 0;
  int case_lanes = 0;
  int case_blocks = 0;
  int case_frames = 0;
  logic [79:0] case_events [$];
  string case_folder = "";

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic string case_file(string name);
    return {case_folder, "/", name};
  endfunction

  task automatic load_case(string name);
    int states;
    case_folder = {case_root, "/", name};
    if (!file_exists(case_file("meta.hex"))) begin
      fail($sformatf("case file %s is missing", case_file("meta.hex")));
      finish_run();
    end
    $readmemh(case_file("meta.hex"), meta_file);
    meta_count = int'(meta_file[0]);
    case_lanes = int'(meta_file[1]);
    case_blocks = int'(meta_file[2]);
    case_frames = int'(meta_file[3]);
    states = int'(meta_file[5]);
    case_events.delete();
    if (meta_count > 5 + states)
      for (int i = 0; i < int'(meta_file[6 + states]); i++)
        case_events.push_back(meta_file[7 + states + i][79:0]);
    if (file_exists(case_file("host.hex"))) begin
      $readmemh(case_file("host.hex"), host_file);
      host_count = int'(host_file[0]);
    end
    if (file_exists(case_file("samples.hex"))) begin
      $readmemh(case_file("samples.hex"), sample_file);
      sample_count = int'(sample_file[0]);
    end
    if (file_exists(case_file("dumps.hex"))) begin
      $readmemh(case_file("dumps.hex"), dump_file);
      dump_count = int'(dump_file[0]);
    end
    if (file_exists(case_file("fft.hex"))) begin
      $readmemh(case_file("fft.hex"), fft_file);
      fft_count = int'(fft_file[0]);
    end
    if (file_exists(case_file("frames.hex"))) begin
      $readmemh(case_file("frames.hex"), frame_file);
      frame_count = int'(frame_file[0]);
    end
    if (file_exists(case_file("prod.hex"))) begin
      $readmemh(case_file("prod.hex"), prod_file);
      prod_count = int'(prod_file[0]);
    end
    if (sample_count != case_blocks * BLOCK_BEATS)
      fail($sformatf("case %s: %0d sample beats for %0d blocks", name, sample_count, case_blocks));
    if (fft_count != case_frames * FRAME_BEATS || prod_count != fft_count || frame_count != case_frames)
      fail($sformatf("case %s: %0d FFT beats, %0d products and %0d frame banks for %0d frames", name, fft_count,
                     prod_count, frame_count, case_frames));
    note($sformatf("case %s: LANES %0d, %0d blocks, %0d frames, %0d host writes, %0d dump beats, %0d host events", name,
                   case_lanes, case_blocks, case_frames, host_count, dump_count, case_events.size()));
  endtask

  // host access

  task automatic host_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobes, int expected,
                            output int response);
    int tag;
    tag = u_host.post_write(address, data, strobes, expected);
    u_host.wait_write(tag, response);
  endtask

  task automatic write_word(logic [15:0] address, logic [31:0] data);
    int response;
    host_write(address, data, 4'hF, AUTO, response);
  endtask

  function automatic void post_word(logic [15:0] address, logic [31:0] data);
    int tag;
    tag = u_host.post_write(address, data, 4'hF, AUTO, 1, 1);
  endfunction

  task automatic host_read(logic [15:0] address, output logic [31:0] data, output int response);
    int tag;
    tag = u_host.post_read(address, EITHER, 0, 0);
    u_host.wait_read(tag, data, response);
  endtask

  // read and compare
  task automatic read_check(logic [15:0] address, output logic [31:0] data);
    int response;
    int tag;
    tag = u_host.post_read(address, AUTO, 0, 0);
    u_host.wait_read(tag, data, response);
  endtask

  function automatic void post_read_check(logic [15:0] address);
    int tag;
    tag = u_host.post_read(address, AUTO, 0, 0, 1);
  endfunction

  task automatic host_idle();
    u_host.wait_idle();
  endtask

  // The CTRL fields that change stay open until the write has landed.
  task automatic set_ctrl(logic [2:0] value);
    int response;
    if (value[TRACK] != ctrl_register[TRACK])
      track_known = -1;
    if (value[SEARCH] != ctrl_register[SEARCH])
      search_known = -1;
    if (value[BANK] != ctrl_register[BANK])
      bank_known = -1;
    host_write(CTRL_ADDRESS, {29'b0, value}, 4'hF, OKAY, response);
    wait_cycles(8);
    track_known = value[TRACK];
    search_known = value[SEARCH];
    bank_known = value[BANK];
  endtask

  // write wide words
  function automatic void post_context_word(int word, logic [127:0] value);
    for (int part = 0; part < 4; part++)
      post_word(CONTEXT_BASE + 16 * word + 4 * part, value[32*part +: 32]);
  endfunction

  task automatic write_state(int channel, logic [127:0] value, int expected, output int response);
    int part_response;
    response = OKAY;
    for (int part = 0; part < 4; part++) begin
      host_write(CONTEXT_BASE + 16 * channel + 4 * part, value[32*part +: 32], 4'hF, expected, part_response);
      if (part_response != OKAY)
        response = part_response;
    end
  endtask

  task automatic set_enable(int channel, bit enable);
    logic [31:0] value;
    value = chan_en_register[channel / 32];
    value[channel % 32] = enable;
    write_word(CHAN_EN_ADDRESS + 4 * (channel / 32), value);
  endtask

  // load the case's host program
  task automatic load_host_program();
    logic [15:0] address;
    logic [31:0] data;
    note($sformatf("loading %0d host writes", host_count));
    for (int i = 1; i <= host_count; i++) begin
      address = host_file[i][47:32];
      data = host_file[i][31:0];
      if (address == CTRL_ADDRESS) begin
        host_idle();
        set_ctrl(data[2:0]);
      end else
        post_word(address, data);
      if (i % 256 == 0)
        host_idle();
    end
    host_idle();
    note("host program loaded");
  endtask

  task automatic read_context_part(int word, int part, logic [31:0] expected);
    logic [31:0] data;
    int response;
    int tag;
    tag = u_host.post_read(CONTEXT_BASE + 16 * word + 4 * part, OKAY, expected, 1);
    u_host.wait_read(tag, data, response);
  endtask

  // read back state words
  task automatic check_state_words(int first_channel, int last_channel);
    for (int channel = first_channel; channel <= last_channel; channel++)
      for (int part = 0; part < 4; part++)
        post_read_check(CONTEXT_BASE + 16 * channel + 4 * part);
    host_idle();
  endtask

  // compare final states with the case
  function automatic void compare_case_states();
    int count;
    count = int'(meta_file[5]);
    for (int channel = 0; channel < count && channel < channels; channel++)
      if (meta_file[6 + channel] !== context_mirror[channel]) begin
        model_mismatches++;
        fail($sformatf("reference model and bench model disagree on the final state of channel %0d: case %h, bench %h",
                       channel, meta_file[6 + channel], context_mirror[channel]));
      end
  endfunction

  // STATUS reads go ahead of other queued reads and keep the edges between
  // which the value was taken.
  longint status_accept_edge = 0;
  longint status_response_edge = 0;

  task automatic read_status(output logic [31:0] data, output int response);
    int overrun_before;
    int tag;
    overrun_before = overrun_known;
    tag = u_host.post_read(STATUS_ADDRESS, EITHER, 0, 0, 0, 1);
    u_host.wait_read(tag, data, response);
    if (response != ABORTED) begin
      status_accept_edge = u_host.read_accept_edge[tag];
      status_response_edge = u_host.read_response_edge[tag];
    end
    if (response == ABORTED)
      return;
    if (response != OKAY) begin
      fail($sformatf("STATUS read answered %0d", response));
      return;
    end
    if (data[31:8] !== 0 || data[3:2] !== 0)
      fail($sformatf("STATUS %h has unused bits set", data));
    if (overrun_before >= 0 && overrun_known == overrun_before && data[0] !== overrun_before[0])
      fail($sformatf("STATUS.OVERRUN %b, expected %0d", data[0], overrun_before));
  endtask

  // bring up host, memories and core
  task automatic bring_up(bit release_core);
    logic [31:0] data;
    int response;
    wait_cycles(10);
    release_host_reset();
    wait_cycles(6);
    host_read(ID_ADDRESS, data, response);
    if (response != OKAY || data[31:8] !== 24'h4D4301)
      fail($sformatf("ID read %h with response %0d", data, response));
    lanes = int'(data[7:0]);
    channels = PASSES * lanes;
    note($sformatf("ID %h: LANES %0d", data, lanes));
    if (lanes < 6 || lanes > MAX_LANES) begin
      fail($sformatf("LANES %0d is outside 6 to 10", lanes));
      finish_run();
    end
    if (case_lanes != 0 && case_lanes != lanes) begin
      fail($sformatf("the case was generated for LANES %0d but the block has %0d", case_lanes, lanes));
      finish_run();
    end
    if (host_count > 0)
      load_host_program();
    if (release_core) begin
      release_core_reset();
      wait_cycles(6);
    end
  endtask

  // The scoreboard follows STATUS. It copies each pass's contexts after the
  // sequencer has read them, computes the pass once it has started, and
  // writes the finished states back once the block has done so.

  bit     sb_run = 0;
  bit     sb_pause = 0;
  int     sb_poll_cycles = 200;
  bit     sb_busy = 0;
  int     sb_case_blocks = 0;
  int     sb_case_cursor = 1;
  bit     sb_replaying = 0;
  int     sb_block = -1;
  int     sb_next_block = 0;
  int     sb_pass = -1;
  longint sb_core_fall = 1;
  longint sb_last_poll = 0;
  longint sb_after [PASSES];
  longint sb_seen [PASSES];
  bit     sb_snapped [PASSES];
  bit     sb_computed [PASSES];
  bit     sb_applied [PASSES];
  logic [MAX_LANES-1:0] sb_enables [PASSES];
  logic [31:0]  sb_config [PASSES][MAX_LANES];
  logic [127:0] sb_start [PASSES][MAX_LANES];
  logic [127:0] sb_rates [PASSES][MAX_LANES];
  logic [127:0] sb_end [PASSES][MAX_LANES];

  function automatic void sb_clear_passes();
    for (int q = 0; q < PASSES; q++) begin
      sb_seen[q] = 0;
      sb_after[q] = 0;
      sb_snapped[q] = 0;
      sb_computed[q] = 0;
      sb_applied[q] = 0;
      sb_enables[q] = 0;
    end
  endfunction

  // copy a pass's contexts
  function automatic void sb_snapshot(int pass_index);
    int channel;
    sb_enables[pass_index] = pass_enables(pass_index);
    for (int lane = 0; lane < lanes; lane++) begin
      channel = pass_index * lanes + lane;
      sb_start[pass_index][lane] = context_mirror[channel];
      sb_rates[pass_index][lane] = context_mirror[RATE_WORD_BASE + channel / 2];
      if (sb_enables[pass_index][lane]) begin
        pending[channel] = 1;
        if (!context_known[channel] || !context_known[RATE_WORD_BASE + channel / 2])
          fail($sformatf("bench: channel %0d runs from a context the bench never wrote", channel));
      end
    end
    sb_snapped[pass_index] = 1;
  endfunction

  // write back a pass
  function automatic void sb_apply(int pass_index);
    int channel;
    if (!sb_computed[pass_index] || sb_applied[pass_index])
      return;
    for (int lane = 0; lane < lanes; lane++)
      if (sb_enables[pass_index][lane]) begin
        channel = pass_index * lanes + lane;
        context_mirror[channel] = sb_end[pass_index][lane];
        pending[channel] = 0;
      end
    sb_applied[pass_index] = 1;
  endfunction

  // compute a pass
  function automatic void sb_compute(int pass_index);
    pass_result_t result;
    dump_beat_t beats [$];
    dump_beat_t entry;
    int channel;
    bit from_case;
    logic [79:0] case_entry;
    from_case = sb_block < sb_case_blocks;
    for (int lane = lanes - 1; lane >= 0; lane--) begin
      if (!sb_enables[pass_index][lane])
        continue;
      channel = pass_index * lanes + lane;
      result = run_channel(sb_start[pass_index][lane], sb_rates[pass_index][lane], channel % 2,
                           sb_config[pass_index][lane], sb_block);
      sb_end[pass_index][lane] = result.state;
      for (int t = 0; t < TAPS; t++)
        beats.push_back('{data: result.taps[t], user: {channel[7:0], t[2:0]}, last: (t == 7), block_end: 0,
                          block: sb_block, pass_index: pass_index});
    end

    // take the case's beats
    if (from_case) begin
      for (int i = 0; i < beats.size(); i++) begin
        if (sb_case_cursor > dump_count || int'(dump_file[sb_case_cursor][74:67]) / lanes != pass_index) begin
          model_mismatches++;
          fail($sformatf("reference model and bench model disagree: the case has fewer dumps in block %0d pass %0d",
                         sb_block, pass_index));
          break;
        end
        case_entry = dump_file[sb_case_cursor];
        sb_case_cursor++;
        if (case_entry[75:0] !== {beats[i].last, beats[i].user, beats[i].data}) begin
          model_mismatches++;
          fail($sformatf("reference model and bench model disagree on block %0d pass %0d beat %0d: case %h, bench %h",
                         sb_block, pass_index, i, case_entry[75:0], {beats[i].last, beats[i].user, beats[i].data}));
        end
        beats[i].data = case_entry[63:0];
        beats[i].user = case_entry[74:64];
        beats[i].last = case_entry[75];
      end
      while (sb_case_cursor <= dump_count && int'(dump_file[sb_case_cursor][74:67]) / lanes == pass_index) begin
        model_mismatches++;
        fail($sformatf("reference model and bench model disagree: the case has more dumps in block %0d pass %0d",
                       sb_block, pass_index));
        sb_case_cursor++;
      end
    end

    if (pass_index == PASSES - 1 && beats.size() > 0)
      beats[beats.size() - 1].block_end = 1;
    foreach (beats[i])
      expected_dumps.push_back(beats[i]);
    sb_computed[pass_index] = 1;
  endfunction

  function automatic void sb_start_block();
    sb_block = sb_next_block;
    if (sb_block >= block_fill || sb_block < first_live_block || block_done[sb_block] == 0)
      fail($sformatf("STATUS shows a replay but block %0d is not complete", sb_block));
    sb_replaying = 1;
    sb_pass = -1;
    sb_clear_passes();
    note($sformatf("replay of block %0d seen", sb_block));
  endfunction

  // end a block
  function automatic void sb_end_block();
    for (int q = 0; q < PASSES; q++)
      sb_apply(q);
    if (block_end_seen[sb_block] == 0)
      block_end_seen[sb_block] = cycle;
    note($sformatf("replay of block %0d ended", sb_block));
    sb_replaying = 0;
    sb_next_block = sb_block + 1;
  endfunction

  // A pass started after the previous poll was taken and before this one
  // answered, and two starts lie at least a pass of samples apart.
  function automatic void sb_pass_seen(int pass_index);
    longint earliest;
    sb_seen[pass_index] = status_response_edge;
    sb_after[pass_index] = sb_last_poll;
    sb_pass = pass_index;

    // take the lane settings in force at the pass start
    earliest = sb_after[pass_index];
    if (pass_index == 0 && block_done[sb_block] > earliest)
      earliest = block_done[sb_block];
    if (pass_index > 0 && sb_after[pass_index - 1] + BLOCK_SAMPLES > earliest)
      earliest = sb_after[pass_index - 1] + BLOCK_SAMPLES;
    if (lane_cfg_change_end > earliest || lane_cfg_change_start > lane_cfg_change_end)
      fail($sformatf("bench: LANE_CFG changed between edges %0d and %0d, too near the start of pass %0d, which lies between edges %0d and %0d",
                     lane_cfg_change_start, lane_cfg_change_end, pass_index, earliest, sb_seen[pass_index]));
    for (int lane = 0; lane < MAX_LANES; lane++)
      sb_config[pass_index][lane] = lane_cfg_register[lane];
    if (pass_index == 0)
      sb_snapshot(0);
    else if (sb_after[pass_index - 1] != 0 && status_response_edge - sb_after[pass_index - 1] < BLOCK_SAMPLES)
      fail($sformatf("pass %0d started at most %0d cycles after pass %0d, less than a pass of samples", pass_index,
                     status_response_edge - sb_after[pass_index - 1], pass_index - 1));
  endfunction

  function automatic void sb_reset();
    sb_replaying = 0;
    sb_pass = -1;
    sb_clear_passes();
    sb_next_block = first_live_block;
    for (int i = 0; i < MAX_CHANNELS; i++)
      pending[i] = 0;
  endfunction

  // check for a block end
  function automatic bit sb_ending(bit replay, int pass_index);
    return sb_replaying && (!replay || (pass_index == 0 && sb_pass == PASSES - 1));
  endfunction

  function automatic void sb_status(bit replay, int pass_index);
    if (sb_ending(replay, pass_index)) begin
      if (sb_pass != PASSES - 1)
        fail($sformatf("replay of block %0d stopped after pass %0d", sb_block, sb_pass));
      sb_end_block();
    end
    if (!sb_replaying) begin
      if (replay) begin
        sb_start_block();
        if (pass_index != 0)
          fail($sformatf("STATUS shows REPLAY with pass %0d before pass 0 of block %0d", pass_index, sb_block));
        else
          sb_pass_seen(0);
      end
    end else if (pass_index == sb_pass + 1)
      sb_pass_seen(pass_index);
    else if (pass_index != sb_pass && sb_pass >= 0)
      fail($sformatf("STATUS pass went from %0d to %0d", sb_pass, pass_index));
  endfunction

  // Compute the passes whose time has come, or all of them when the block
  // ends. This is the only call of the lane model, and the pass count is a
  // variable so that the simulator does not unroll the loop around it.
  int sb_pass_count = PASSES;

  function automatic void sb_events(bit ending);
    if (!sb_replaying)
      return;
    for (int q = 0; q < sb_pass_count; q++)
      if (sb_seen[q] != 0 && !sb_computed[q] && (ending || cycle >= sb_seen[q] + SNAPSHOT_DELAY)) begin
        if (q > 0)
          sb_apply(q - 1);
        if (!sb_snapped[q])
          fail($sformatf("bench: pass %0d has no context snapshot", q));
        sb_compute(q);
        if (q < PASSES - 1)
          sb_snapshot(q + 1);
      end
  endfunction

  task automatic scoreboard();
    logic [31:0] data;
    int response;
    longint fall_before;
    bit valid;
    forever begin
      if (sb_run && !sb_pause) begin
        sb_busy = 1;
        fall_before = core_fall;
        read_status(data, response);
        if (core_fall != sb_core_fall && cycle + 1 >= core_fall + 3) begin
          sb_core_fall = core_fall;
          sb_reset();
        end
        valid = response == OKAY && core_fall == fall_before && !core_in_reset(cycle + 1) && core_fall == sb_core_fall;
        sb_events(valid && sb_ending(data[1], int'(data[7:4])));
        if (valid) begin
          sb_status(data[1], int'(data[7:4]));
          sb_last_poll = status_accept_edge;
        end else
          sb_last_poll = 0;
        sb_busy = 0;
      end
      wait_cycles(sb_poll_cycles);
    end
  endtask

  // wait for a pass
  task automatic wait_pass(int block, int pass_index, longint limit, output longint seen);
    while (!(sb_replaying && sb_block == block && sb_pass >= pass_index) && sb_next_block <= block && cycle < limit)
      wait_cycles(20);
    if (sb_replaying && sb_block == block && sb_pass >= pass_index)
      seen = sb_seen[pass_index];
    else begin
      fail($sformatf("pass %0d of block %0d was not seen", pass_index, block));
      seen = cycle;
    end
  endtask

  task automatic wait_replayed(int block, longint limit);
    while (sb_next_block <= block && cycle < limit)
      wait_cycles(50);
    if (sb_next_block <= block)
      fail($sformatf("replay of block %0d did not end", block));
  endtask

  task automatic pause_scoreboard();
    sb_pause = 1;
    while (sb_busy)
      @(negedge clk);
  endtask

  // sample helpers

  function automatic void send_case_block(int case_block, int interval);
    u_samples.interval = interval;
    for (int i = 0; i < BLOCK_BEATS; i++)
      u_samples.beats.push_back(sample_file[1 + case_block * BLOCK_BEATS + i]);
  endfunction

  // send case samples with bits flipped
  function automatic void send_varied_block(int case_block, logic [15:0] flip, int interval);
    u_samples.interval = interval;
    for (int i = 0; i < BLOCK_BEATS; i++)
      u_samples.beats.push_back(sample_file[1 + case_block * BLOCK_BEATS + i] ^ flip);
  endfunction

  task automatic wait_block_done(int block, longint limit);
    while (block_fill <= block && cycle < limit)
      wait_cycles(20);
    if (block_fill <= block)
      fail($sformatf("sample block %0d was not completed", block));
  endtask

  // FFT helpers

  bit frames_run = 0;
  bit frames_busy = 0;

  function automatic logic [47:0] random_bins();
    logic [47:0] beat_bins;
    beat_bins = {16'($urandom), $urandom};
    case ($urandom_range(15))
      0: beat_bins = 48'h800_800_800_800;
      1: beat_bins = 48'h7FF_7FF_7FF_7FF;
      2: beat_bins = 48'h800_7FF_800_7FF;
      default: ;
    endcase
    return beat_bins;
  endfunction

  function automatic int random_gap();
    return ($urandom_range(7) == 0) ? $urandom_range(3) : 0;
  endfunction

  // stream random frames
  task automatic random_frames();
    frames_busy = 1;
    while (frames_run) begin
      for (int j = 0; j < FRAME_BEATS; j++)
        u_fft.push(random_bins(), j == 0, (j == 0) ? 8 : random_gap());
      u_fft.wait_sent();
    end
    frames_busy = 0;
  endtask

  task automatic stop_frames();
    frames_run = 0;
    while (frames_busy)
      @(negedge clk);
    wait_cycles(PRODUCT_LATENCY + 4);
  endtask

  // loop over the case's frames
  task automatic case_frames_loop(int rounds);
    int frame;
    int round;
    logic [2:0] value;
    frames_busy = 1;
    frame = 0;
    round = 0;
    while (frames_run && (rounds == 0 || round < rounds)) begin
      if (frame_file[1 + frame][0] != ctrl_register[BANK]) begin
        value = ctrl_register[2:0];
        value[BANK] = frame_file[1 + frame][0];
        set_ctrl(value);
      end
      for (int j = 0; j < FRAME_BEATS; j++) begin
        expected_products.push_back(prod_file[1 + frame * FRAME_BEATS + j][64:0]);
        u_fft.push(fft_file[1 + frame * FRAME_BEATS + j][47:0], fft_file[1 + frame * FRAME_BEATS + j][48],
                   (j == 0) ? 8 : random_gap());
      end
      u_fft.wait_sent();
      frame++;
      if (frame == frame_count) begin
        frame = 0;
        round++;
      end
    end
    frames_busy = 0;
  endtask

  // fill a spectra bank
  function automatic void post_random_spectra(int bank);
    logic [127:0] word;
    for (int u = 0; u < 256; u++) begin
      word = {$urandom, $urandom, $urandom, $urandom};
      for (int part = 0; part < 4; part++)
        post_word(SPECTRA_BASE + 16'h1000 * bank + 16 * u + 4 * part, word[32*part +: 32]);
    end
  endfunction

  // power window

  longint power_start_edge = 0;
  longint power_end_edge = 0;

  task automatic power_window(longint start_edge);
    realtime start_time;
    realtime end_time;
    power_start_edge = start_edge;
    power_end_edge = start_edge + POWER_LENGTH;
    wait_until(start_edge);
    start_time = $realtime;
    $display("FIGURE power_start_ns %0d", longint'($ceil(start_time)));
    wait_until(power_end_edge);
    end_time = $realtime;
    $display("FIGURE power_end_ns %0d", longint'($floor(end_time)));
  endtask

  // finish a run

  task automatic finish_run();
    if (expected_dumps.size() > 0)
      fail($sformatf("%0d expected dump beats never arrived", expected_dumps.size()));
    if (use_case_products && expected_products.size() > 0)
      fail($sformatf("%0d expected products never came", expected_products.size()));
    note($sformatf("%0d dump beats and %0d products checked, %0d reference mismatches", dumps_checked,
                   products_checked, model_mismatches));
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // common run steps

  // send beats with the search off
  task automatic uncounted_beats(longint until_edge);
    while (cycle + 1200 < until_edge) begin
      for (int j = 0; j < 1000; j++)
        u_fft.push(random_bins(), $urandom_range(1), random_gap());
      u_fft.wait_sent();
    end
  endtask

  task automatic report_replay(int block, bit figure);
    longint replay;
    if (block_end_seen[block] == 0 || block_done[block] == 0) begin
      fail($sformatf("no end of replay seen for block %0d", block));
      return;
    end
    replay = block_end_seen[block] - block_done[block];
    if (figure)
      $display("FIGURE replay_cycles %0d", replay);
    else
      note($sformatf("replay of block %0d took %0d cycles", block, replay));
    if (replay > REPLAY_GOAL)
      $display("replay_cycles %0d misses the specification's limit of %0d cycles", replay, REPLAY_GOAL);
  endtask

  // check the end of tracking
  task automatic end_of_tracking(bit compare_case);
    logic [31:0] data;
    int response;
    read_status(data, response);
    if (response == OKAY && data[1] !== 1'b0)
      fail("STATUS.REPLAY is still set after the last replay");
    check_state_words(0, channels - 1);
    if (compare_case)
      compare_case_states();
  endtask

  function automatic int find_lane(int pass_index, bit enabled);
    for (int lane = 1; lane < lanes; lane++)
      if (channel_enabled(pass_index * lanes + lane) == enabled)
        return lane;
    if (channel_enabled(pass_index * lanes) == enabled)
      return 0;
    fail($sformatf("bench: no lane with enable %0d in pass %0d", enabled, pass_index));
    return 0;
  endfunction

  // make a new state
  function automatic logic [127:0] new_state(int channel);
    logic [127:0] value;
    value = 0;
    value[31:0] = $urandom;
    value[63:32] = $urandom;
    value[75:64] = 12'($urandom_range(CODE_CHIPS - 1));
    value[80:76] = context_mirror[channel][80:76];
    return value;
  endfunction

  // runs

  task automatic run_workload();
    load_case("workload");
    bring_up(1);
    sb_case_blocks = 2;
    sb_run = 1;
    use_case_products = 1;
    frames_run = 1;
    fork
      case_frames_loop(0);
    join_none
    send_case_block(0, 80);
    send_case_block(1, 80);
    wait_block_done(0, cycle + 140000);
    fork
      power_window(block_done[0] + POWER_OFFSET);
    join_none
    wait_block_done(1, cycle + 140000);
    wait_replayed(1, block_done[1] + 120000);
    u_dumps.wait_drained(cycle + 2000);
    stop_frames();
    report_replay(1, 1);
    end_of_tracking(1);
  endtask

  task automatic run_idle();
    load_case("idle");
    bring_up(1);
    sb_case_blocks = 1;
    sb_run = 1;
    use_case_products = 1;
    send_case_block(0, 1);
    wait_block_done(0, cycle + 5000);

    // stream samples during the replay
    send_case_block(0, 80);
    uncounted_beats(block_done[0] + POWER_OFFSET - 200);
    u_fft.quiet = 1;
    u_samples.quiet = 1;
    power_window(block_done[0] + POWER_OFFSET);
    u_fft.quiet = 0;
    u_samples.quiet = 0;
    uncounted_beats(cycle + 8000);
    sb_run = 0;
  endtask

  task automatic run_half();
    load_case("half");
    bring_up(1);
    sb_case_blocks = 2;
    sb_run = 1;
    send_case_block(0, 1);
    wait_block_done(0, cycle + 5000);

    // stream the second block during the replay
    send_case_block(1, 80);
    uncounted_beats(block_done[0] + POWER_OFFSET - 200);
    u_fft.quiet = 1;
    u_samples.quiet = 1;
    power_window(block_done[0] + POWER_OFFSET);
    u_fft.quiet = 0;
    u_samples.quiet = 0;
    wait_block_done(1, cycle + 140000);
    wait_replayed(1, block_done[1] + 120000);
    u_dumps.wait_drained(cycle + 2000);
    report_replay(0, 0);
    report_replay(1, 0);
    end_of_tracking(1);
  endtask

  // Hold the dump sink off from within a pass that has an enabled channel.
  // The replay then waits at the end of that pass or of the next, and the
  // code macros, which serve only the window fetch in the gap before a pass
  // and the host, are free while it waits: a host code write is answered
  // while the sink still holds dump_tready low. The word is written with the
  // value that it holds, so the dumps stay the case's.
  task automatic code_write_while_waiting();
    logic [31:0] status_first;
    logic [31:0] status_then;
    longint seen;
    longint posted;
    int response;
    int stalled;
    int word;
    int tag;
    stalled = -1;
    for (int q = (sb_pass < 2) ? 2 : sb_pass + 1; q < PASSES - 1 && stalled < 0; q++)
      if (pass_enables(q) != 0)
        stalled = q;
    if (stalled < 0) begin
      fail("the case has no pass with an enabled channel left before pass 15");
      return;
    end
    wait_pass(0, stalled, cycle + (stalled + 1) * (BLOCK_SAMPLES + 64) + 2000, seen);
    u_dumps.force_low = 1;
    wait_cycles(2 * (BLOCK_SAMPLES + 64) + 200);
    read_status(status_first, response);
    word = 16 * 5 + 3;
    tag = 0;
    for (int part = 0; part < 8; part++)
      tag = u_host.post_write(CODE_BASE + 32 * word + 4 * part, code_mirror[word][32*part +: 32], 4'hF, OKAY);
    posted = cycle;
    while (!u_host.write_response.exists(tag) && cycle < posted + 1000)
      @(negedge clk);
    if (!u_host.write_response.exists(tag))
      fail($sformatf("host code write %h got no response in %0d cycles while the replay waited for the dump sink",
                     CODE_BASE + 32 * word + 28, cycle - posted));
    read_status(status_then, response);
    if (status_first[1] !== 1'b1 || int'(status_first[7:4]) < stalled || int'(status_first[7:4]) > stalled + 1 ||
        status_then[7:4] !== status_first[7:4])
      fail($sformatf("the replay did not wait after pass %0d for the stalled dump sink: STATUS %h, then %h", stalled,
                     status_first, status_then));
    u_dumps.force_low = 0;
    u_host.wait_write(tag, response);
  endtask

  task automatic run_codewrap();
    load_case("codewrap");
    bring_up(1);
    sb_case_blocks = 1;
    sb_run = 1;
    send_case_block(0, 1);
    wait_block_done(0, cycle + 5000);
    fork
      uncounted_beats(block_done[0] + 100000);
    join_none
    code_write_while_waiting();
    wait_replayed(0, block_done[0] + 120000);
    u_dumps.wait_drained(cycle + 2000);
    end_of_tracking(1);

    // rewrite every state word with its channel disabled
    note("rewriting every state word after the write-back");
    for (int i = 0; i < 5; i++)
      write_word(CHAN_EN_ADDRESS + 4 * i, 32'h0);
    for (int channel = 0; channel < channels; channel++)
      post_context_word(channel, new_state(channel));
    host_idle();
    check_state_words(0, channels - 1);
  endtask

  // send a random frame
  task automatic bench_frame(int bank, int length, bit sof);
    logic [2:0] value;
    if (sof && int'(ctrl_register[BANK]) != bank) begin
      value = ctrl_register[2:0];
      value[BANK] = bank;
      set_ctrl(value);
    end
    for (int j = 0; j < length; j++)
      u_fft.push(random_bins(), sof && j == 0, (j == 0) ? 4 : random_gap());
    u_fft.wait_sent();
    wait_cycles(PRODUCT_LATENCY + 2);
  endtask

  // write a spectra word
  task automatic write_spectra_word(int bank, int word, logic [127:0] value, int expected);
    int response;
    for (int part = 0; part < 4; part++)
      host_write(SPECTRA_BASE + 16'h1000 * bank + 16 * word + 4 * part, value[32*part +: 32], 4'hF,
                 (part == 3) ? expected : OKAY, response);
  endtask

  // Write word 0 of the other bank many times while a frame runs. Word 0 of
  // each bank is also held in flops, and a write to it must not reach the
  // words held for the active bank.
  task automatic word0_writes_during_frame(int bank);
    logic [2:0] value;
    value = ctrl_register[2:0];
    value[BANK] = bank;
    if (ctrl_register[2:0] != value)
      set_ctrl(value);
    note($sformatf("writes to word 0 of bank %0d during a frame on bank %0d", 1 - bank, bank));
    fork
      bench_frame(bank, FRAME_BEATS, 1);
      begin
        wait_cycles(20);
        for (int i = 0; i < 24; i++)
          write_spectra_word(1 - bank, 0, {$urandom, $urandom, $urandom, $urandom}, OKAY);
      end
    join
  endtask

  // Pause a frame within a word, rewrite the word in use and the next one
  // with the search off, and go on with the same frame.
  task automatic pause_and_rewrite(int bank);
    int stops [6];
    int sent;
    logic [2:0] value;
    stops = '{41, 86, 128, 179, 215, 250};
    value = ctrl_register[2:0];
    value[BANK] = bank;
    value[SEARCH] = 1;
    if (ctrl_register[2:0] != value)
      set_ctrl(value);
    note($sformatf("frame on bank %0d paused at beats %0d to %0d for rewrites", bank, stops[0], stops[5]));
    sent = 0;
    foreach (stops[i]) begin
      for (int j = sent; j <= stops[i]; j++)
        u_fft.push(random_bins(), j == 0, (j == 0) ? 4 : random_gap());
      sent = stops[i] + 1;
      u_fft.wait_sent();
      wait_cycles(4);

      // rewrite with the search off, and offer beats that must not count
      value[SEARCH] = 0;
      set_ctrl(value);
      write_spectra_word(bank, stops[i] / 4, {$urandom, $urandom, $urandom, $urandom}, OKAY);
      write_spectra_word(bank, stops[i] / 4 + 1, {$urandom, $urandom, $urandom, $urandom}, OKAY);
      if (i % 2 == 1) begin
        for (int j = 0; j < 6; j++)
          u_fft.push(random_bins(), j % 3 == 0, 0);
        u_fft.wait_sent();
        wait_cycles(4);
      end
      value[SEARCH] = 1;
      set_ctrl(value);
    end

    // finish the frame
    for (int j = sent; j < sent + 40; j++)
      u_fft.push(random_bins(), 0, random_gap());
    u_fft.wait_sent();
    wait_cycles(PRODUCT_LATENCY + 2);
  endtask

  // Switch banks after each of the four beats of a word, and offer a write to
  // the bank just left at a range of offsets around the switch. The multiply
  // fetches one word ahead and reads its bank once in four beats, so at any
  // one offset at most one of the four end positions may leave a fetch that
  // holds the write back. The response itself must not depend on the end
  // position.
  task automatic bank_switch_sweep();
    int tag;
    int response;
    int old_bank;
    int gap;
    int offset;
    int shortest;
    int late;
    int compared;
    int held_back;
    longint start;
    logic [15:0] address;
    logic [127:0] word;
    logic [2:0] value;
    int outcome [int][4];
    int latency [int][4];
    bit seen [int][4];
    note("bank switch sweep");
    for (int step = 0; step < 16; step++)
      for (int position = 0; position < 4; position++) begin
        old_bank = step % 2;
        value = ctrl_register[2:0];
        value[BANK] = old_bank;
        if (ctrl_register[2:0] != value)
          set_ctrl(value);

        // stage the first three parts
        word = {$urandom, $urandom, $urandom, $urandom};
        address = SPECTRA_BASE + 16'h1000 * old_bank + 16 * (4 * step + position);
        for (int part = 0; part < 3; part++)
          write_word(address + 4 * part, word[32*part +: 32]);
        host_idle();

        // Queue a frame on the old bank that ends on the chosen beat of a
        // word, at the same cycle for every position, and a new frame right
        // after it.
        while (cycle[0])
          @(negedge clk);
        start = cycle;
        gap = 4 + step + 3 - position;
        for (int j = 0; j <= 48 + position; j++)
          u_fft.push(random_bins(), j == 0, (j == 0) ? gap : 0);
        for (int j = 0; j < 24; j++)
          u_fft.push(random_bins(), j == 0, 0);
        wait_until(start + gap + 6);
        value[BANK] = 1 - old_bank;
        set_ctrl(value);

        // offer the last part near the switch
        wait_until(start + 60);
        tag = u_host.post_write(address + 12, word[127:96], 4'hF, EITHER);
        u_host.wait_write(tag, response);
        u_fft.wait_sent();
        wait_cycles(PRODUCT_LATENCY + 2);
        if (u_products.bank_beat_index[old_bank] % 4 != position)
          fail($sformatf("bench: frame on bank %0d ended on beat %0d, not on position %0d of a word", old_bank,
                         u_products.bank_beat_index[old_bank], position));
        offset = int'(u_host.write_accept_edge[tag] - u_products.bank_beat_edge[old_bank]);
        if (!seen[offset][position]) begin
          seen[offset][position] = 1;
          outcome[offset][position] = response;
          latency[offset][position] = int'(u_host.write_response_edge[tag] - u_host.write_accept_edge[tag]);
        end
        u_host.write_response_edge.delete(tag);
        u_host.write_accept_edge.delete(tag);
      end

    // compare the four end positions at each offset
    compared = 0;
    held_back = 0;
    foreach (seen[offset]) begin
      if (!(seen[offset][0] && seen[offset][1] && seen[offset][2] && seen[offset][3]))
        continue;
      compared++;
      for (int position = 1; position < 4; position++)
        if (outcome[offset][position] != outcome[offset][0])
          fail($sformatf("write to the bank just left, %0d cycles after its last beat: response %0d after beat %0d, %0d after beat 0",
                         offset, outcome[offset][position], position, outcome[offset][0]));
      if (outcome[offset][0] != OKAY)
        continue;
      shortest = latency[offset][0];
      for (int position = 1; position < 4; position++)
        if (latency[offset][position] < shortest)
          shortest = latency[offset][position];
      late = 0;
      for (int position = 0; position < 4; position++)
        if (latency[offset][position] > shortest)
          late++;
      if (late > 0)
        held_back++;
      if (late > 1)
        fail($sformatf("write to the bank just left, %0d cycles after its last beat: answered after %0d, %0d, %0d and %0d cycles for beats 0 to 3",
                       offset, latency[offset][0], latency[offset][1], latency[offset][2], latency[offset][3]));
    end
    note($sformatf("bank switch sweep: %0d offsets compared, %0d with one end position answered later", compared,
                   held_back));
    if (compared < 8)
      fail($sformatf("bench: the bank switch sweep compared only %0d offsets", compared));
  endtask

  task automatic run_search();
    int bank;
    logic [2:0] value;
    load_case("search");
    bring_up(1);
    sb_run = 1;

    // play the case's frames
    use_case_products = 1;
    frames_run = 1;
    case_frames_loop(1);
    frames_run = 0;
    wait_cycles(PRODUCT_LATENCY + 4);
    if (expected_products.size() > 0)
      fail($sformatf("%0d case products left over", expected_products.size()));
    use_case_products = 0;

    // write both banks during the search
    bank = active_bank;
    note($sformatf("spectra writes with bank %0d active", bank));
    write_spectra_word(bank, 5, {$urandom, $urandom, $urandom, $urandom}, SLVERR);
    write_spectra_word(1 - bank, 5, {$urandom, $urandom, $urandom, $urandom}, OKAY);
    bench_frame(bank, FRAME_BEATS, 1);
    bench_frame(1 - bank, FRAME_BEATS, 1);

    // switch banks in mid-frame
    bank = active_bank;
    fork
      bench_frame(bank, FRAME_BEATS, 1);
      begin
        wait_cycles(300);
        value = ctrl_register[2:0];
        value[BANK] = 1 - bank;
        set_ctrl(value);
        write_spectra_word(1 - bank, 6, {$urandom, $urandom, $urandom, $urandom}, OKAY);
        write_spectra_word(bank, 6, {$urandom, $urandom, $urandom, $urandom}, SLVERR);
      end
    join
    bench_frame(1 - bank, FRAME_BEATS, 1);

    // write the active bank with the search off
    bank = active_bank;
    value = ctrl_register[2:0];
    value[SEARCH] = 0;
    set_ctrl(value);
    write_spectra_word(bank, 7, {$urandom, $urandom, $urandom, $urandom}, OKAY);
    write_spectra_word(bank, 0, 128'h8080_8080_8080_8080_8080_8080_8080_8080, OKAY);
    bench_frame(bank, 400, 1);
    value[SEARCH] = 1;
    set_ctrl(value);
    bench_frame(bank, FRAME_BEATS, 1);

    // wrap and restart the beat count
    bench_frame(bank, 1500, 1);
    bench_frame(bank, 300, 1);
    bench_frame(bank, 700, 1);
    bench_frame(1 - bank, 200, 1);
    bench_frame(1 - bank, 1100, 0);

    // write near the held words and across bank switches
    word0_writes_during_frame(1);
    pause_and_rewrite(0);
    pause_and_rewrite(1);
    bank_switch_sweep();
  endtask

  task automatic run_host();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [127:0] word;
    logic [15:0] address;
    logic [15:0] other;
    int response;
    int tag;
    logic [15:0] registers [$];
    logic [15:0] unmapped [$];
    load_case("base");
    host_count = 0;
    bring_up(1);
    sb_run = 1;

    // check reset values
    read_check(ID_ADDRESS, data);
    read_check(CTRL_ADDRESS, data);
    host_read(STATUS_ADDRESS, data, response);
    if (response != OKAY || data !== 32'h0)
      fail($sformatf("STATUS after reset %h, expected 0", data));
    for (int i = 0; i < 5; i++)
      read_check(CHAN_EN_ADDRESS + 4 * i, data);
    for (int l = 0; l < MAX_LANES; l++)
      read_check(LANE_CFG_ADDRESS + 4 * l, data);

    // Check fields, masks and byte strobes. No traffic runs, so CTRL may take
    // any value.
    registers.push_back(CTRL_ADDRESS);
    for (int i = 0; i < 5; i++)
      registers.push_back(CHAN_EN_ADDRESS + 4 * i);
    for (int l = 0; l < MAX_LANES; l++)
      registers.push_back(LANE_CFG_ADDRESS + 4 * l);
    track_known = -1;
    search_known = -1;
    bank_known = -1;
    foreach (registers[r]) begin
      write_word(registers[r], 32'hFFFF_FFFF);
      read_check(registers[r], data);
      write_word(registers[r], 32'h0);
      read_check(registers[r], data);
      write_word(registers[r], 32'hA5A5_5A5A);
      read_check(registers[r], data);
      for (int s = 1; s < 16; s++) begin
        host_write(registers[r], $urandom, 4'(s), OKAY, response);
        read_check(registers[r], data);
      end
    end

    // write ID and STATUS
    write_word(ID_ADDRESS, 32'h0);
    read_check(ID_ADDRESS, data);
    write_word(STATUS_ADDRESS, 32'hFFFF_FFFE);
    host_read(STATUS_ADDRESS, data, response);
    if (data !== 32'h0)
      fail($sformatf("STATUS %h after a write of FFFFFFFE, expected 0", data));

    // access unmapped and write-only space
    unmapped = '{16'h000C, 16'h0024, 16'h0028, 16'h003C, 16'h0068, 16'h0070, 16'h00FC, 16'h0100, 16'h0800,
                 16'h0FFC, 16'h8000, 16'h9000, 16'hFFFC};
    foreach (unmapped[i]) begin
      read_check(unmapped[i], data);
      write_word(unmapped[i], $urandom);
    end
    foreach (registers[r])
      read_check(registers[r], data);
    read_check(ID_ADDRESS, data);
    unmapped = '{16'h2000, 16'h2FFC, 16'h3000, 16'h3FF0, 16'h4000, 16'h5554, 16'h7FFC};
    foreach (unmapped[i])
      read_check(unmapped[i], data);

    // Write and read context words with every channel disabled, so that
    // no state write is refused and no read finds a word never written.
    set_ctrl(3'b000);
    for (int i = 0; i < 5; i++)
      write_word(CHAN_EN_ADDRESS + 4 * i, 32'h0);
    post_context_word(240, {$urandom, $urandom, $urandom, $urandom});
    post_context_word(RATE_WORD_BASE, {$urandom, $urandom, $urandom, $urandom});
    post_context_word(MAX_CHANNELS - 1, {$urandom, $urandom, $urandom, $urandom});
    post_context_word(0, {$urandom, $urandom, $urandom, $urandom});
    host_idle();
    for (int part = 0; part < 4; part++) begin
      read_check(CONTEXT_BASE + 16 * 240 + 4 * part, data);
      read_check(CONTEXT_BASE + 16 * RATE_WORD_BASE + 4 * part, data);
      read_check(CONTEXT_BASE + 16 * (MAX_CHANNELS - 1) + 4 * part, data);
      read_check(CONTEXT_BASE + 16 * 0 + 4 * part, data);
    end

    // stage parts under byte strobes
    post_context_word(241, {$urandom, $urandom, $urandom, $urandom});
    host_write(CONTEXT_BASE + 16 * 241 + 4, $urandom, 4'b0101, OKAY, response);
    host_write(CONTEXT_BASE + 16 * 241 + 8, $urandom, 4'b1000, OKAY, response);
    host_write(CONTEXT_BASE + 16 * 241 + 12, $urandom, 4'b0110, OKAY, response);
    for (int part = 0; part < 4; part++)
      read_check(CONTEXT_BASE + 16 * 241 + 4 * part, data);

    // read a partly staged word
    post_context_word(242, {$urandom, $urandom, $urandom, $urandom});
    for (int part = 0; part < 3; part++)
      write_word(CONTEXT_BASE + 16 * 242 + 4 * part, $urandom);
    for (int part = 0; part < 4; part++)
      read_check(CONTEXT_BASE + 16 * 242 + 4 * part, data);
    write_word(CONTEXT_BASE + 16 * 242 + 12, $urandom);
    for (int part = 0; part < 4; part++)
      read_check(CONTEXT_BASE + 16 * 242 + 4 * part, data);

    // interleave the parts of two words
    write_word(CONTEXT_BASE + 16 * 243, $urandom);
    write_word(CONTEXT_BASE + 16 * 244 + 4, $urandom);
    write_word(CONTEXT_BASE + 16 * 244 + 8, $urandom);
    write_word(CONTEXT_BASE + 16 * 243 + 12, $urandom);
    write_word(CONTEXT_BASE + 16 * 244 + 12, $urandom);
    for (int part = 0; part < 4; part++) begin
      read_check(CONTEXT_BASE + 16 * 243 + 4 * part, data);
      read_check(CONTEXT_BASE + 16 * 244 + 4 * part, data);
    end

    // refuse a state write
    post_context_word(5, {$urandom, $urandom, $urandom, $urandom});
    host_idle();
    set_enable(5, 1);
    write_state(5, {$urandom, $urandom, $urandom, $urandom}, SLVERR, response);
    write_word(CONTEXT_BASE + 16 * 245 + 12, $urandom);
    for (int part = 0; part < 4; part++) begin
      read_check(CONTEXT_BASE + 16 * 5 + 4 * part, data);
      read_check(CONTEXT_BASE + 16 * 245 + 4 * part, data);
    end
    set_enable(5, 0);

    // write spectra and code
    write_spectra_word(0, 9, {$urandom, $urandom, $urandom, $urandom}, OKAY);
    write_spectra_word(1, 9, {$urandom, $urandom, $urandom, $urandom}, OKAY);
    set_ctrl(3'b010);
    write_spectra_word(0, 10, {$urandom, $urandom, $urandom, $urandom}, SLVERR);
    write_spectra_word(1, 10, {$urandom, $urandom, $urandom, $urandom}, OKAY);
    set_ctrl(3'b000);
    for (int part = 0; part < 8; part++)
      write_word(CODE_BASE + 32 * 17 + 4 * part, $urandom);

    // overlap reads and writes
    for (int i = 0; i < 40; i++) begin
      address = registers[1 + $urandom_range(registers.size() - 2)];
      other = (i % 4 == 0) ? address : registers[1 + $urandom_range(registers.size() - 2)];
      old_value = (other == address) ? ((address < LANE_CFG_ADDRESS) ?
                  chan_en_register[(address - CHAN_EN_ADDRESS) >> 2] : lane_cfg_register[(address - LANE_CFG_ADDRESS) >> 2]) : 0;
      value = $urandom;
      fork
        write_word(address, value);
        begin
          if (other == address) begin
            host_read(other, data, response);
            if (response != OKAY)
              fail($sformatf("read of %h answered %0d", other, response));
          end else
            read_check(other, data);
        end
      join
      if (other == address) begin
        read_check(address, value);
        if (data !== old_value && data !== value)
          fail($sformatf("read of %h during a write returned %h, neither the old %h nor the new %h", address, data,
                         old_value, value));
      end
    end

    // vary AW and W order and response readies
    u_host.aw_delay_max = 3;
    u_host.w_delay_max = 3;
    u_host.ar_delay_max = 3;
    u_host.bready_percent = 40;
    u_host.rready_percent = 40;
    for (int i = 0; i < 8; i++)
      post_context_word(246 + i, {$urandom, $urandom, $urandom, $urandom});
    for (int i = 0; i < 60; i++) begin
      address = registers[1 + $urandom_range(registers.size() - 2)];
      write_word(address, $urandom);
      read_check(address, data);
      address = CONTEXT_BASE + 16 * (246 + i % 8) + 4 * (i % 4);
      write_word(address, $urandom);
      read_check(address & 16'hFFF0, data);
    end
    for (int i = 0; i < 4; i++)
      write_word(CONTEXT_BASE + 16 * (246 + i) + 12, $urandom);
    for (int i = 0; i < 4; i++)
      for (int part = 0; part < 4; part++)
        read_check(CONTEXT_BASE + 16 * (246 + i) + 4 * part, data);
    u_host.aw_delay_max = 0;
    u_host.w_delay_max = 0;
    u_host.ar_delay_max = 0;
    u_host.bready_percent = 100;
    u_host.rready_percent = 100;
    set_ctrl(3'b000);
  endtask

  task automatic run_reset_core();
    longint seen;
    longint rise;
    logic [31:0] data;
    int response;
    int refused;
    int channel;
    logic [127:0] value;
    load_case("base");

    // load with the core in reset
    bring_up(0);
    post_random_spectra(0);
    host_idle();
    set_ctrl(3'b011);
    release_core_reset();
    wait_cycles(6);
    sb_case_blocks = 1;
    sb_run = 1;
    frames_run = 1;
    fork
      random_frames();
    join_none
    u_dumps.mode = 2;
    u_dumps.low_cycles = 2000;
    u_dumps.high_cycles = 40;
    send_case_block(0, 1);
    wait_block_done(0, cycle + 5000);
    send_varied_block(0, 16'h00F0, 80);

    // reset the core in pass 8 with pass 7's dumps held back
    wait_pass(0, 7, cycle + 80000, seen);
    wait_until(seen + 3000);
    u_dumps.force_low = 1;
    wait_pass(0, 8, cycle + 10000, seen);
    wait_until(seen + 3000 + $urandom_range(3));
    frames_run = 0;
    u_fft.flush();
    for (int j = 0; j < 600; j++)
      u_fft.push(random_bins(), $urandom_range(1), 0);
    u_samples.beats.delete();
    send_case_block(0, 1);
    assert_core_reset();

    // access the host side during reset
    wait_cycles(8);
    read_check(CTRL_ADDRESS, data);
    for (int i = 0; i < 5; i++)
      read_check(CHAN_EN_ADDRESS + 4 * i, data);
    for (int l = 0; l < MAX_LANES; l++)
      read_check(LANE_CFG_ADDRESS + 4 * l, data);
    for (int part = 0; part < 4; part++)
      read_check(CONTEXT_BASE + 4 * part, data);
    channel = 3 * lanes + find_lane(3, 0);
    value = new_state(channel);
    write_state(channel, value, OKAY, response);
    set_enable(channel, 1);
    write_state(15 * lanes, new_state(15 * lanes), SLVERR, response);
    note($sformatf("channel %0d written and enabled during the core reset", channel));

    // write spectra and the channel's code word during reset
    write_spectra_word(1, 20, {$urandom, $urandom, $urandom, $urandom}, OKAY);
    write_spectra_word(0, 21, {$urandom, $urandom, $urandom, $urandom}, SLVERR);
    for (int part = 0; part < 8; part++)
      write_word(CODE_BASE + 32 * (16 * int'(value[80:76]) + int'(value[75:64]) / 256) + 4 * part, $urandom);
    wait_until(core_fall + 300);

    // Release with a sample beat waiting and an FFT frame whose sof lands in
    // the first cycle after the reset. The beats go in at a rising edge, so
    // that the source takes them at the falling edges that follow.
    @(posedge clk);
    u_fft.flush();
    u_fft.push(random_bins(), 1, 0);
    u_fft.push(random_bins(), 1, 0);
    for (int j = 0; j < FRAME_BEATS; j++)
      u_fft.push(random_bins(), j == 0, 0);
    u_samples.first_accept_edge = 0;
    release_core_reset();
    rise = core_rise;
    u_dumps.force_low = 0;
    u_dumps.mode = 1;
    u_dumps.ready_percent = 60;
    wait_cycles(8);
    if (u_samples.first_accept_edge <= rise || u_samples.first_accept_edge > rise + 4)
      fail($sformatf("first sample beat after the core reset taken at edge %0d, expected by edge %0d",
                     u_samples.first_accept_edge, rise + 4));
    frames_run = 1;
    fork
      random_frames();
    join_none

    // check the host registers
    read_check(CTRL_ADDRESS, data);
    for (int i = 0; i < 5; i++)
      read_check(CHAN_EN_ADDRESS + 4 * i, data);
    for (int l = 0; l < MAX_LANES; l++)
      read_check(LANE_CFG_ADDRESS + 4 * l, data);

    // check the new block
    check_state_words(0, channels - 1);
    wait_block_done(first_live_block, cycle + 5000);
    wait_pass(first_live_block, 4, cycle + 40000, seen);
    sb_run = 0;
    u_dumps.mode = 0;
    u_dumps.wait_drained(cycle + 2000);
    stop_frames();
    check_state_words(0, 3 * lanes - 1);
  endtask

  // Reset the host while a write or a read response is held, with the pin
  // falling and rising in cycles with div2_phase high or low. A read of ID
  // and the given write are offered before the release, so that the first
  // bus edge after the readies rise must take them.
  task automatic reset_holding_response(bit hold_write, bit phase_high, logic [15:0] read_address,
                                        logic [15:0] write_address, logic [31:0] write_data);
    logic [31:0] data;
    int response;
    int tag;
    int id_tag;
    int write_tag;
    longint expected_edge;
    string kind;
    kind = "read";
    if (hold_write)
      kind = "write";
    note($sformatf("host reset with a %s response held, pin changing with div2_phase %0d", kind, phase_high));

    // hold the response
    if (hold_write) begin
      u_host.bready_percent = 0;
      tag = u_host.post_write(LANE_CFG_ADDRESS + 4, lane_cfg_register[1], 4'hF, OKAY);
      while (axil_bvalid !== 1'b1)
        @(negedge clk);
    end else begin
      u_host.rready_percent = 0;
      tag = u_host.post_read(read_address, EITHER, 0, 0);
      while (axil_rvalid !== 1'b1)
        @(negedge clk);
    end
    wait_cycles(3 + $urandom_range(2));
    assert_host_reset(phase_high);
    if (hold_write)
      u_host.wait_write(tag, response);
    else
      u_host.wait_read(tag, data, response);
    if (response != ABORTED)
      fail($sformatf("a %s response held at the host reset was taken", kind));
    u_host.bready_percent = 100;
    u_host.rready_percent = 100;
    settle_host_reset();

    // offer accesses across the release
    wait_cycles(10);
    id_tag = u_host.post_read(ID_ADDRESS, OKAY, identity(), 1);
    write_tag = u_host.post_write(write_address, write_data, 4'hF, OKAY);
    release_host_reset(phase_high);
    u_host.wait_read(id_tag, data, response);
    u_host.wait_write(write_tag, response);
    expected_edge = reset_edge(1, host_rise) + 2;
    note($sformatf("after the host reset: read taken at edge %0d, write at edge %0d, pin rose before edge %0d",
                   u_host.read_accept_edge[id_tag], u_host.write_accept_edge[write_tag], host_rise));
    if (u_host.read_accept_edge[id_tag] != expected_edge || u_host.write_accept_edge[write_tag] != expected_edge)
      fail($sformatf("first accesses after the host reset taken at edges %0d and %0d, expected %0d",
                     u_host.read_accept_edge[id_tag], u_host.write_accept_edge[write_tag], expected_edge));

    // check reset values
    read_check(CTRL_ADDRESS, data);
    for (int i = 0; i < 5; i++)
      read_check(CHAN_EN_ADDRESS + 4 * i, data);
    for (int l = 0; l < MAX_LANES; l++)
      read_check(LANE_CFG_ADDRESS + 4 * l, data);
  endtask

  task automatic run_reset_axil();
    longint seen;
    logic [79:0] host_event;
    logic [79:0] next_event;
    logic [15:0] write_address;
    logic [31:0] write_data;
    logic [31:0] data;
    logic [127:0] held_word;
    int response;
    int block;
    int pass_index;
    int reset_pass;
    int held_channel;
    load_case("lanecfg");
    bring_up(1);
    post_random_spectra(0);
    host_idle();
    set_ctrl(3'b011);
    sb_case_blocks = 1;
    sb_run = 1;
    frames_run = 1;
    fork
      random_frames();
    join_none
    u_dumps.mode = 1;
    u_dumps.ready_percent = 70;
    send_case_block(0, 1);
    wait_block_done(0, cycle + 5000);
    send_varied_block(0, 16'h0F00, 80);

    // Make the case's host events 2,500 cycles into their passes. The write
    // that follows a host reset in the same pass is offered across each
    // release.
    block = -1;
    pass_index = -1;
    reset_pass = -1;
    held_channel = 0;
    held_word = 0;
    for (int i = 0; i < case_events.size(); i++) begin
      host_event = case_events[i];
      if (int'(host_event[75:72]) != block || int'(host_event[67:64]) != pass_index) begin
        block = int'(host_event[75:72]);
        pass_index = int'(host_event[67:64]);
        wait_pass(block, pass_index, cycle + 80000, seen);
        wait_until(seen + 2500);
      end

      // write a register and check that the pass goes on
      if (!host_event[48]) begin
        write_word(host_event[47:32], host_event[31:0]);
        note($sformatf("host event: %h written with %h in pass %0d", host_event[47:32], host_event[31:0], pass_index));
        read_status(data, response);
        if (response == OKAY && int'(data[7:4]) != pass_index)
          fail($sformatf("bench: STATUS shows pass %0d after the write planned for pass %0d", data[7:4], pass_index));
        continue;
      end

      // reset the host four times in the pass, the last time while the
      // response to a read of a state word of the pass is held
      write_address = CTRL_ADDRESS;
      write_data = 0;
      if (i + 1 < case_events.size()) begin
        next_event = case_events[i + 1];
        if (next_event[75:64] == host_event[75:64] && !next_event[48]) begin
          write_address = next_event[47:32];
          write_data = next_event[31:0];
          i++;
        end
      end
      note($sformatf("host event: host resets in pass %0d", pass_index));
      stop_frames();
      pause_scoreboard();
      reset_pass = pass_index;
      held_channel = pass_index * lanes + find_lane(pass_index, 1);
      held_word = context_mirror[held_channel];
      reset_holding_response(1, 1, ID_ADDRESS, write_address, write_data);
      reset_holding_response(0, 0, ID_ADDRESS, write_address, write_data);
      reset_holding_response(1, 0, ID_ADDRESS, write_address, write_data);
      reset_holding_response(0, 1, CONTEXT_BASE + 16 * held_channel, write_address, write_data);
      read_status(data, response);
      if (response == OKAY && int'(data[7:4]) != pass_index)
        fail($sformatf("bench: STATUS shows pass %0d after the host resets planned for pass %0d", data[7:4], pass_index));
      sb_pause = 0;
    end

    // The host reset emptied the context read register, so after the
    // write-back a read of part 1 of the word held before goes to the memory.
    if (reset_pass < 0)
      fail("bench: the case has no host reset");
    else begin
      wait_pass(block, reset_pass + 2, cycle + 30000, seen);
      if (context_mirror[held_channel][63:32] === held_word[63:32])
        fail($sformatf("bench: part 1 of the state word of channel %0d did not change in its pass", held_channel));
      read_context_part(held_channel, 1, context_mirror[held_channel][63:32]);
      note($sformatf("part 1 of channel %0d after its write-back read, %h before the host reset", held_channel,
                     held_word[63:32]));
    end

    // finish the block, then check every state word
    wait_replayed(0, cycle + 80000);
    sb_run = 0;
    u_dumps.mode = 0;
    u_dumps.wait_drained(cycle + 3000);
    end_of_tracking(1);
  endtask

  task automatic run_state_writes();
    longint seen;
    logic [15:0] last_beat;
    int response;
    int responses;
    int refused;
    bit opened;
    int channel_a;
    int channel_b;
    int channel_c;
    int channel_d;
    int channel_e;
    int channel_f;
    int channel_g;
    int channel_held;
    int channel_first_part;
    int channel_idle;
    int channel_last;
    int tag;
    logic [127:0] value;
    logic [127:0] word_before;
    logic [127:0] other_before;
    load_case("base");
    bring_up(1);
    sb_run = 1;

    // pick channels and set their enables
    channel_a = 2 * lanes + 1;
    channel_b = 3 * lanes + 2;
    channel_c = 4 * lanes + 3;
    channel_d = 5 * lanes + 4;
    channel_e = 6 * lanes + 5;
    channel_f = 7 * lanes + 1;
    channel_g = 9 * lanes + 3;
    set_enable(channel_a, 0);
    set_enable(channel_b, 0);
    set_enable(channel_c, 1);
    set_enable(channel_d, 1);
    set_enable(channel_e, 1);
    set_enable(channel_f, 1);
    set_enable(channel_g, 0);
    note($sformatf("state writes: before read %0d, in shadow %0d, live %0d, pending %0d, after write-back %0d and %0d, idle %0d",
                   channel_a, channel_b, channel_c, channel_d, channel_e, channel_f, channel_g));
    send_case_block(0, 1);
    wait_block_done(0, cycle + 5000);
    send_varied_block(0, 16'h0C30, 1);
    last_beat = u_samples.beats[u_samples.beats.size() - 1];
    void'(u_samples.beats.pop_back());

    // write before the context read
    wait_pass(0, 0, cycle + 30000, seen);
    wait_until(seen + 2000);
    write_state(channel_a, new_state(channel_a), OKAY, response);
    set_enable(channel_a, 1);
    write_state(channel_g, new_state(channel_g), OKAY, response);

    // write in the shadow while disabled
    wait_pass(0, 2, cycle + 30000, seen);
    wait_until(seen + 2000);
    write_state(channel_b, new_state(channel_b), OKAY, response);
    set_enable(channel_b, 1);
    check_state_words(channel_b, channel_b);

    // write while live
    wait_pass(0, 4, cycle + 30000, seen);
    wait_until(seen + 2000);
    write_state(channel_c, new_state(channel_c), SLVERR, response);

    // Write in the shadow after clearing the enable. The context was read
    // with the enable set, so the channel is pending and the memory keeps
    // its word.
    set_enable(channel_d, 0);
    value = new_state(channel_d);
    write_state(channel_d, value, SLVERR, response);
    check_state_words(channel_d, channel_d);

    // write live after clearing the enable
    wait_pass(0, 5, cycle + 30000, seen);
    wait_until(seen + 2000);
    write_state(channel_d, value, SLVERR, response);
    check_state_words(channel_d, channel_d);

    // Repeat with parts that do not commit until the write-back opens the
    // word, then read back the state that the pass left.
    wait_until(seen + 6000);
    opened = 0;
    refused = 0;
    responses = 0;
    for (int attempt = 0; attempt < 600 && !opened; attempt++)
      for (int part = 0; part < 3 && !opened; part++) begin
        tag = u_host.post_write(CONTEXT_BASE + 16 * channel_d + 4 * part, value[32*part +: 32], 4'hF, EITHER, 0);
        u_host.wait_write(tag, response);
        responses++;
        if (response == SLVERR)
          refused++;
        else if (response == OKAY) begin
          opened = 1;
          mirror_write(CONTEXT_BASE + 16 * channel_d + 4 * part, value[32*part +: 32], 4'hF);
        end
      end
    note($sformatf("pending channel %0d: %0d of %0d parts refused before the write-back", channel_d, refused, responses));
    if (!opened)
      fail($sformatf("state word of channel %0d never opened after its pass", channel_d));
    sb_apply(5);
    check_state_words(channel_d, channel_d);

    // write the new state, then run from it in the next block
    write_state(channel_d, value, OKAY, response);
    check_state_words(channel_d, channel_d);
    set_enable(channel_d, 1);

    // write after the write-back
    wait_pass(0, 8, cycle + 30000, seen);
    wait_until(seen + 2000);
    set_enable(channel_e, 0);
    write_state(channel_e, new_state(channel_e), OKAY, response);
    check_state_words(channel_e, channel_e);
    set_enable(channel_e, 1);

    // write after the write-back while enabled
    wait_pass(0, 9, cycle + 30000, seen);
    wait_until(seen + 2000);
    write_state(channel_f, new_state(channel_f), SLVERR, response);

    // Read a running channel's state word whole and part 0 again. After the
    // write-back, parts 1 to 3 still come from the read register, and a new
    // read of part 0 brings the advanced word.
    channel_held = 10 * lanes + find_lane(10, 1);
    channel_first_part = 12 * lanes + find_lane(12, 1);
    channel_idle = 13 * lanes + find_lane(13, 0);
    channel_last = 15 * lanes + find_lane(15, 1);
    note($sformatf("context read register: held %0d, part 2 first %0d, idle %0d, over a write %0d", channel_held,
                   channel_first_part, channel_idle, channel_last));
    wait_pass(0, 10, cycle + 30000, seen);
    wait_until(seen + 1000);
    word_before = context_mirror[channel_held];
    check_state_words(channel_held, channel_held);
    read_context_part(channel_held, 0, word_before[31:0]);
    wait_pass(0, 12, cycle + 30000, seen);
    wait_until(seen + 1000);
    for (int part = 1; part < 4; part++)
      read_context_part(channel_held, part, word_before[32*part +: 32]);
    if (context_mirror[channel_held][63:32] === word_before[63:32])
      fail($sformatf("bench: part 1 of the state word of channel %0d did not change in its pass", channel_held));
    check_state_words(channel_held, channel_held);

    // A part other than 0 of another word comes from the memory, and loads
    // that word into the read register.
    other_before = context_mirror[channel_first_part];
    if (context_mirror[channel_idle][95:64] === context_mirror[channel_held][95:64] ||
        context_mirror[channel_idle][95:64] === other_before[95:64])
      fail($sformatf("bench: part 2 of the state words of channels %0d, %0d and %0d is not distinct", channel_held,
                     channel_idle, channel_first_part));
    read_context_part(channel_idle, 2, context_mirror[channel_idle][95:64]);
    read_context_part(channel_first_part, 2, other_before[95:64]);
    wait_pass(0, 14, cycle + 30000, seen);
    wait_until(seen + 1000);
    read_context_part(channel_first_part, 1, other_before[63:32]);
    if (context_mirror[channel_first_part][63:32] === other_before[63:32])
      fail($sformatf("bench: part 1 of the state word of channel %0d did not change in its pass", channel_first_part));
    check_state_words(channel_first_part, channel_first_part);

    // A host write of the held word empties the read register.
    read_context_part(channel_idle, 0, context_mirror[channel_idle][31:0]);
    post_context_word(channel_idle, new_state(channel_idle));
    host_idle();
    read_context_part(channel_idle, 1, context_mirror[channel_idle][63:32]);

    // So does a write of another word, seen after the write-back.
    wait_pass(0, 15, cycle + 30000, seen);
    wait_until(seen + 1000);
    word_before = context_mirror[channel_last];
    read_context_part(channel_last, 0, word_before[31:0]);
    post_context_word(250, {$urandom, $urandom, $urandom, $urandom});
    host_idle();

    // Run the next block from the new states. STATUS is polled every few
    // cycles while that replay starts, to see the pass field it shows then.
    wait_replayed(0, block_done[0] + 120000);
    u_dumps.wait_drained(cycle + 2000);
    if (context_mirror[channel_last][63:32] === word_before[63:32])
      fail($sformatf("bench: part 1 of the state word of channel %0d did not change in its pass", channel_last));
    read_context_part(channel_last, 1, context_mirror[channel_last][63:32]);
    check_state_words(0, channels - 1);
    sb_poll_cycles = 2;
    wait_cycles(250);
    u_samples.beats.push_back(last_beat);
    wait_block_done(1, cycle + 1000);
    wait_until(block_done[1] + 200);
    sb_poll_cycles = 200;
    wait_pass(1, 8, cycle + 70000, seen);
    sb_run = 0;
    u_dumps.wait_drained(cycle + 2000);
    check_state_words(0, 7 * lanes - 1);
  endtask

  task automatic run_backpressure();
    longint seen;
    load_case("base");
    bring_up(1);
    sb_case_blocks = 1;
    sb_run = 1;
    send_case_block(0, 1);
    wait_block_done(0, cycle + 5000);
    fork
      uncounted_beats(block_done[0] + 100000);
    join_none

    // pull ready at random
    u_dumps.mode = 1;
    u_dumps.ready_percent = 50;
    wait_pass(0, 3, cycle + 40000, seen);

    // stall longer than a pass
    u_dumps.mode = 2;
    u_dumps.low_cycles = 9000;
    u_dumps.high_cycles = 200;
    wait_pass(0, 8, cycle + 80000, seen);

    // trickle, then pulse
    u_dumps.mode = 1;
    u_dumps.ready_percent = 8;
    wait_pass(0, 12, cycle + 60000, seen);
    u_dumps.mode = 2;
    u_dumps.low_cycles = 3;
    u_dumps.high_cycles = 1;
    wait_replayed(0, cycle + 60000);
    u_dumps.wait_drained(cycle + 4000);
    u_dumps.mode = 0;
    end_of_tracking(1);
  endtask

  task automatic run_overrun();
    longint seen;
    logic [31:0] data;
    int response;
    load_case("base");
    bring_up(1);
    sb_case_blocks = 1;
    sb_run = 1;

    // offer three blocks at once
    send_case_block(0, 1);
    send_varied_block(0, 16'h3333, 1);
    send_varied_block(0, 16'hCCCC, 1);
    wait_block_done(1, cycle + 8000);
    wait_cycles(40);
    read_status(data, response);
    if (data[0] !== 1'b1)
      fail("STATUS.OVERRUN clear while the sample stream is stalled");

    // clear OVERRUN during the stall
    write_word(STATUS_ADDRESS, 32'h1);
    wait_cycles(10);
    read_status(data, response);
    write_word(STATUS_ADDRESS, 32'h0);
    read_status(data, response);

    // clear OVERRUN after the stall
    wait_block_done(2, block_done[1] + 120000);
    wait_cycles(40);
    read_status(data, response);
    if (data[0] !== 1'b1)
      fail("STATUS.OVERRUN lost before it was cleared");
    write_word(STATUS_ADDRESS, 32'h1);
    wait_cycles(10);
    read_status(data, response);
    if (data[0] !== 1'b0)
      fail("STATUS.OVERRUN not cleared by a write of 1");

    // check the second and third blocks
    wait_replayed(1, cycle + 120000);
    wait_pass(2, 1, cycle + 10000, seen);
    sb_run = 0;
    u_dumps.wait_drained(cycle + 2000);
    check_state_words(lanes, channels - 1);
  endtask

  // watchdog
  initial begin : watchdog
    longint limit;
    #1;
    case (test_name)
      "workload":     limit = 620000;
      "half":         limit = 420000;
      "idle":         limit = 300000;
      "codewrap":     limit = 260000;
      "search":       limit = 150000;
      "host":         limit = 120000;
      "reset_core":   limit = 300000;
      "reset_axil":   limit = 320000;
      "state_writes": limit = 360000;
      "backpressure": limit = 320000;
      "overrun":      limit = 400000;
      default:        limit = 100000;
    endcase
    #(real'(limit) * period_ns);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
    $display("BENCH FAIL");
    $error("test %s timed out", test_name);
    $finish;
  end

  // Each run has its own process, which keeps the simulator's code for each
  // small. They all start on one event.
  int test_index = -1;
  event start_test;

  initial begin : main
    string names [11];
    names = '{"workload", "idle", "half", "reset_core", "reset_axil", "codewrap", "state_writes", "backpressure",
              "overrun", "search", "host"};
    bench_init();
    void'($urandom(seed));
    @(negedge clk);
    note($sformatf("test %s, period %0.3f ns, seed %0d", test_name, period_ns, seed));
    foreach (names[i])
      if (names[i] == test_name)
        test_index = i;
    if (test_index < 0) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    fork
      scoreboard();
    join_none
    @(negedge clk);
    -> start_test;
  end

  initial begin
    @(start_test);
    if (test_index == 0) begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_index == 1) begin
      run_idle();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_index == 2) begin
      run_half();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_index == 3) begin
      run_reset_core();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_index == 4) begin
      run_reset_axil();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_index == 5) begin
      run_codewrap();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_index == 6) begin
      run_state_writes();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_index == 7) begin
      run_backpressure();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_index == 8) begin
      run_overrun();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_index == 9) begin
      run_search();
      finish_run();
    end
  end

  initial begin
    @(start_test);
    if (test_index == 10) begin
      run_host();
      finish_run();
    end
  end

endmodule
