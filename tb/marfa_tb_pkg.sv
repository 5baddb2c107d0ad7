// Testbench package

`timescale 1ns/1ps

package marfa_tb_pkg;

  // address map
  localparam logic [15:0] ID_ADDRESS       = 16'h0000;
  localparam logic [15:0] CTRL_ADDRESS     = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS   = 16'h0008;
  localparam logic [15:0] CHAN_EN_ADDRESS  = 16'h0010;
  localparam logic [15:0] LANE_CFG_ADDRESS = 16'h0040;
  localparam logic [15:0] CONTEXT_BASE     = 16'h1000;
  localparam logic [15:0] SPECTRA_BASE     = 16'h2000;
  localparam logic [15:0] CODE_BASE        = 16'h4000;
  localparam logic [15:0] CODE_END         = 16'h8000;

  // responses and bench outcome codes
  localparam int OKAY    = 0;
  localparam int SLVERR  = 2;
  localparam int EITHER  = -1;
  localparam int ABORTED = -2;
  localparam int AUTO    = -3;

  // sizes
  localparam int MAX_LANES       = 10;
  localparam int MAX_CHANNELS    = 160;
  localparam int RATE_WORD_BASE  = 160;
  localparam int PASSES          = 16;
  localparam int TAPS            = 8;
  localparam int BLOCK_BEATS     = 1664;
  localparam int BLOCK_SAMPLES   = 6656;
  localparam int CODE_CHIPS      = 4092;
  localparam int WINDOW_CHIPS    = 144;
  localparam int FRAME_BEATS     = 1024;
  localparam int MAX_BLOCKS      = 12;
  localparam int PRODUCT_LATENCY = 7;
  localparam int REPLAY_GOAL     = 107520;
  localparam int MIN_REPLAY      = PASSES * BLOCK_SAMPLES;
  localparam logic [31:0] RATE_LIMIT = 32'h05555555;

  // CTRL fields
  localparam int TRACK  = 0;
  localparam int SEARCH = 1;
  localparam int BANK   = 2;

  // carrier table
  localparam int COS_TABLE [16] = '{7, 6, 5, 3, 0, -3, -5, -6, -7, -6, -5, -3, 0, 3, 5, 6};
  localparam int SIN_TABLE [16] = '{0, 3, 5, 6, 7, 6, 5, 3, 0, -3, -5, -6, -7, -6, -5, -3};

  typedef struct packed {
    logic [63:0] data;
    logic [10:0] user;
    logic        last;
    logic        block_end;
    int          block;
    int          pass_index;
  } dump_beat_t;

  typedef struct packed {
    logic [7:0][63:0] taps;
    logic [127:0]     state;
  } pass_result_t;

  // run state
  longint cycle = 0;
  int unsigned errors = 0;
  int lanes = 8;
  int channels = 128;
  real period_ns = 0.941;

  // The last reset of each domain is kept as the edge that ends the cycle
  // in which its pin changed.
  longint core_first_fall = 1;
  longint core_fall = 1;
  longint core_rise = 0;
  bit     core_held = 1;
  longint host_first_fall = 1;
  longint host_fall = 1;
  longint host_rise = 0;
  bit     host_held = 1;

  // CTRL fields as the core sees them, or -1 while a write lands
  int track_known  = 0;
  int search_known = 0;
  int bank_known   = 0;
  int overrun_known = 0;

  // host register and memory mirror
  logic [31:0]  ctrl_register = 0;
  logic [31:0]  chan_en_register [5];
  logic [31:0]  lane_cfg_register [MAX_LANES];
  logic [127:0] context_mirror [256];
  bit           context_known [256];
  logic [255:0] code_mirror [512];
  bit           code_known [512];
  logic [127:0] spectra_mirror [2][256];
  bit           spectra_known [2][256];
  logic [255:0] staging = 0;
  bit           pending [MAX_CHANNELS];
  int           active_bank = -1;

  // span of the last LANE_CFG write or host reset, from its start to its end
  longint lane_cfg_change_start = 0;
  longint lane_cfg_change_end = 0;

  // accepted sample blocks
  logic [15:0] block_data [MAX_BLOCKS][BLOCK_BEATS];
  longint block_done [MAX_BLOCKS];
  longint block_earliest_end [MAX_BLOCKS];
  longint block_end_seen [MAX_BLOCKS];
  int block_fill = 0;
  int beat_fill = 0;
  int first_live_block = 0;

  // expectations
  dump_beat_t expected_dumps [$];
  logic [64:0] expected_products [$];
  bit use_case_products = 0;
  longint products_checked = 0;
  longint dumps_checked = 0;
  int model_mismatches = 0;

  // count and print errors
  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors == 61)
      $display("ERROR cycle %0d: further errors are counted, not printed", cycle);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // clear mirror and stream record
  function automatic void bench_init();
    for (int i = 0; i < 5; i++)
      chan_en_register[i] = 0;
    for (int i = 0; i < MAX_LANES; i++)
      lane_cfg_register[i] = 0;
    for (int i = 0; i < 256; i++) begin
      context_mirror[i] = 0;
      context_known[i] = 0;
      spectra_mirror[0][i] = 0;
      spectra_mirror[1][i] = 0;
      spectra_known[0][i] = 0;
      spectra_known[1][i] = 0;
    end
    for (int i = 0; i < 512; i++) begin
      code_mirror[i] = 0;
      code_known[i] = 0;
    end
    for (int i = 0; i < MAX_CHANNELS; i++)
      pending[i] = 0;
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      block_done[b] = 0;
      block_earliest_end[b] = 0;
      block_end_seen[b] = 0;
      for (int i = 0; i < BLOCK_BEATS; i++)
        block_data[b][i] = 0;
    end
    expected_dumps.delete();
    expected_products.delete();
  endfunction

  // reset windows

  function automatic longint next_bus_edge(longint edge_number);
    return edge_number[0] ? edge_number + 1 : edge_number;
  endfunction

  // Edge at which a reset pin change reaches the logic. The host reset
  // passes a third register that loads at the end of cycles with div2_phase
  // low, so the host logic takes it at the bus edge that ends the next cycle.
  function automatic longint reset_edge(bit host_domain, longint pin_edge);
    return host_domain ? next_bus_edge(pin_edge + 3) : pin_edge + 2;
  endfunction

  // Phase of the outputs in the cycle that ends at the edge. It is 0 while
  // running, 1 while entering reset (either value allowed), 2 at reset values
  // and 3 before any reset has acted.
  function automatic int reset_phase(bit host_domain, longint edge_number);
    longint first_fall = host_domain ? host_first_fall : core_first_fall;
    longint fall = host_domain ? host_fall : core_fall;
    longint rise = host_domain ? host_rise : core_rise;
    bit held = host_domain ? host_held : core_held;
    longint enter = reset_edge(host_domain, fall);
    longint leave = reset_edge(host_domain, rise);
    longint first_enter = reset_edge(host_domain, first_fall);
    if (edge_number <= first_enter)
      return 3;
    if (edge_number >= fall + 2 && edge_number <= enter)
      return 1;
    if (edge_number > enter && (held || edge_number <= leave))
      return 2;
    return 0;
  endfunction

  // check for a core reset edge
  function automatic bit core_in_reset(longint edge_number);
    if (edge_number < core_fall + 2)
      return 0;
    return core_held || edge_number <= core_rise + 1;
  endfunction

  // register fields

  function automatic logic [31:0] identity();
    return {16'h4D43, 8'h01, 8'(lanes)};
  endfunction

  function automatic bit channel_enabled(int channel);
    if (channel < 0 || channel >= channels)
      return 0;
    return chan_en_register[channel / 32][channel % 32];
  endfunction

  function automatic logic [31:0] chan_en_mask(int index);
    logic [31:0] mask = 0;
    for (int b = 0; b < 32; b++)
      mask[b] = (32 * index + b) < channels;
    return mask;
  endfunction

  function automatic logic [31:0] lane_cfg_mask(int lane);
    return (lane < lanes) ? 32'h0003FFFF : 32'h0;
  endfunction

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobes);
    logic [31:0] value = old_value;
    for (int b = 0; b < 4; b++)
      if (strobes[b])
        value[8*b +: 8] = new_value[8*b +: 8];
    return value;
  endfunction

  function automatic bit register_mapped(logic [15:0] address);
    if (address == ID_ADDRESS || address == CTRL_ADDRESS || address == STATUS_ADDRESS)
      return 1;
    if (address >= CHAN_EN_ADDRESS && address <= CHAN_EN_ADDRESS + 16 && address[1:0] == 0)
      return 1;
    if (address >= LANE_CFG_ADDRESS && address <= LANE_CFG_ADDRESS + 36 && address[1:0] == 0)
      return 1;
    return 0;
  endfunction

  function automatic bit is_register(logic [15:0] address);
    return address < 16'h0100 && register_mapped(address);
  endfunction

  function automatic bit is_lane_cfg(logic [15:0] address);
    return address >= LANE_CFG_ADDRESS && address <= LANE_CFG_ADDRESS + 36;
  endfunction

  // predict a write response
  function automatic int expected_write_response(logic [15:0] address);
    int word;
    if (address < 16'h0100)
      return register_mapped(address) ? OKAY : SLVERR;
    if (address < CONTEXT_BASE)
      return SLVERR;
    if (address < SPECTRA_BASE) begin
      word = (address - CONTEXT_BASE) >> 4;
      if (word < RATE_WORD_BASE && (channel_enabled(word) || pending[word]))
        return SLVERR;
      return OKAY;
    end
    if (address < CODE_BASE) begin
      if (address[3:2] != 2'd3)
        return OKAY;
      if (search_known < 0 || (search_known == 1 && active_bank < 0))
        return EITHER;
      if (search_known == 1 && int'(address[12]) == active_bank)
        return SLVERR;
      return OKAY;
    end
    if (address < CODE_END)
      return OKAY;
    return SLVERR;
  endfunction

  // mirror an accepted write
  function automatic void mirror_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobes);
    int part;
    int word;
    if (address < 16'h0100) begin
      if (address == CTRL_ADDRESS)
        ctrl_register = merge_bytes(ctrl_register, data, strobes) & 32'h7;
      else if (address >= CHAN_EN_ADDRESS && address <= CHAN_EN_ADDRESS + 16)
        chan_en_register[(address - CHAN_EN_ADDRESS) >> 2] =
          merge_bytes(chan_en_register[(address - CHAN_EN_ADDRESS) >> 2], data, strobes) & chan_en_mask((address - CHAN_EN_ADDRESS) >> 2);
      else if (address >= LANE_CFG_ADDRESS && address <= LANE_CFG_ADDRESS + 36)
        lane_cfg_register[(address - LANE_CFG_ADDRESS) >> 2] =
          merge_bytes(lane_cfg_register[(address - LANE_CFG_ADDRESS) >> 2], data, strobes) & lane_cfg_mask((address - LANE_CFG_ADDRESS) >> 2);
      return;
    end
    if (address < CONTEXT_BASE || address >= CODE_END)
      return;

    // stage the part and commit on the last
    part = (address < CODE_BASE) ? int'(address[3:2]) : int'(address[4:2]);
    staging[32*part +: 32] = merge_bytes(staging[32*part +: 32], data, strobes);
    if (address < SPECTRA_BASE) begin
      word = (address - CONTEXT_BASE) >> 4;
      if (part == 3) begin
        context_mirror[word] = staging[127:0];
        context_known[word] = 1;
      end
    end else if (address < CODE_BASE) begin
      word = address[11:4];
      if (part == 3) begin
        spectra_mirror[address[12]][word] = staging[127:0];
        spectra_known[address[12]][word] = 1;
      end
    end else begin
      word = (address - CODE_BASE) >> 5;
      if (part == 7) begin
        code_mirror[word] = staging;
        code_known[word] = 1;
      end
    end
  endfunction

  // A refused last part of a spectra word still goes into the staging
  // register.
  function automatic void mirror_refused(logic [15:0] address, logic [31:0] data, logic [3:0] strobes);
    if (address >= SPECTRA_BASE && address < CODE_BASE)
      staging[32*address[3:2] +: 32] = merge_bytes(staging[32*address[3:2] +: 32], data, strobes);
  endfunction

  // Predict a read. The result is 0 where the value depends on timing
  // (STATUS) or on memory that the bench never wrote.
  function automatic bit expected_read(logic [15:0] address, output logic [31:0] data, output int response);
    int word;
    data = 0;
    response = OKAY;
    if (address < 16'h0100) begin
      if (!register_mapped(address)) begin
        response = SLVERR;
        return 1;
      end
      if (address == ID_ADDRESS)
        data = identity();
      else if (address == CTRL_ADDRESS)
        data = ctrl_register;
      else if (address == STATUS_ADDRESS)
        return 0;
      else if (address < LANE_CFG_ADDRESS)
        data = chan_en_register[(address - CHAN_EN_ADDRESS) >> 2];
      else
        data = lane_cfg_register[(address - LANE_CFG_ADDRESS) >> 2];
      return 1;
    end
    if (address >= CONTEXT_BASE && address < SPECTRA_BASE) begin
      word = (address - CONTEXT_BASE) >> 4;
      data = context_mirror[word][32*address[3:2] +: 32];
      if (!context_known[word])
        fail($sformatf("bench: context word %0d is read but was never written", word));
      return context_known[word];
    end
    response = SLVERR;
    return 1;
  endfunction

  // sample stream record

  function automatic void record_beat(logic [15:0] data, longint edge_number);
    int previous;
    block_data[block_fill][beat_fill] = data;
    beat_fill++;
    if (beat_fill == BLOCK_BEATS) begin
      block_done[block_fill] = edge_number;
      block_earliest_end[block_fill] = edge_number + MIN_REPLAY;
      previous = block_fill - 1;
      if (previous >= first_live_block && block_earliest_end[previous] + MIN_REPLAY > block_earliest_end[block_fill])
        block_earliest_end[block_fill] = block_earliest_end[previous] + MIN_REPLAY;
      note($sformatf("sample block %0d complete", block_fill));
      block_fill++;
      beat_fill = 0;
      if (block_fill >= MAX_BLOCKS)
        $fatal(1, "BENCH FAIL: more sample blocks than the bench records");
    end
  endfunction

  // drop blocks at a core reset
  function automatic void stream_core_reset();
    beat_fill = 0;
    first_live_block = block_fill;
  endfunction

  // Expected smp_tready in the cycle that ends at the edge, with -1 where
  // either value is allowed.
  function automatic int tready_expectation(longint edge_number);
    int phase = reset_phase(0, edge_number);
    int complete = 0;
    int surely_free = 0;
    int maybe_free = 0;
    if (phase == 3 || phase == 1)
      return -1;
    if (phase == 2)
      return 0;
    if (!core_held && edge_number <= core_rise + 3)
      return -1;
    if (track_known < 0)
      return -1;
    if (track_known == 0)
      return 0;
    for (int b = first_live_block; b < block_fill; b++) begin
      if (block_done[b] == 0 || block_done[b] >= edge_number)
        continue;
      complete++;
      if (block_end_seen[b] != 0 && block_end_seen[b] + 4 <= edge_number)
        surely_free++;
      if (block_earliest_end[b] <= edge_number)
        maybe_free++;
    end
    if (complete - maybe_free >= 2)
      return 0;
    if (complete - surely_free <= 1)
      return 1;
    return -1;
  endfunction

  // lane model

  function automatic int sample_value(logic [1:0] code);
    case (code)
      2'b00: return 1;
      2'b01: return 3;
      2'b10: return -1;
      default: return -3;
    endcase
  endfunction

  function automatic bit code_chip(int code, int chip);
    int word = 16 * code + chip / 256;
    if (!code_known[word]) begin
      fail($sformatf("bench: code %0d word %0d is used but was never written", code, chip / 256));
      code_known[word] = 1;
    end
    return code_mirror[word][chip % 256];
  endfunction

  function automatic pass_result_t run_channel(logic [127:0] state_word, logic [127:0] rate_word, bit odd,
                                               logic [31:0] lane_config, int block);
    pass_result_t result;
    logic [WINDOW_CHIPS-1:0] window;
    int unsigned theta;
    longint fraction;
    int chip;
    int code;
    int unsigned carrier;
    longint rate;
    longint step;
    int position;
    int accumulator_i [TAPS];
    int accumulator_q [TAPS];
    int boc11_weight [TAPS];
    int boc61_weight [TAPS];
    logic [3:0] sample;
    int value_i;
    int value_q;
    int table_index;
    int wiped_i;
    int wiped_q;
    longint tap_phase;
    longint tap_fraction;
    int replica;

    // unpack state and rates
    theta = state_word[31:0];
    fraction = longint'(state_word[63:32]);
    chip = int'(state_word[75:64]);
    code = int'(state_word[80:76]);
    carrier = odd ? rate_word[95:64] : rate_word[31:0];
    rate = longint'(odd ? rate_word[127:96] : rate_word[63:32]);
    if (rate > longint'(RATE_LIMIT))
      rate = longint'(RATE_LIMIT);
    step = longint'(1) << (30 - int'(lane_config[17:16]));
    position = 1;
    if (chip >= CODE_CHIPS)
      fail($sformatf("bench: state word with chip index %0d", chip));

    // weigh taps by mode and code parity
    for (int t = 0; t < TAPS; t++) begin
      accumulator_i[t] = 0;
      accumulator_q[t] = 0;
      boc11_weight[t] = (lane_config[2*t +: 2] == 2'd2) ? 0 : 19;
      boc61_weight[t] = (lane_config[2*t +: 2] == 2'd1) ? 0 : (code[0] ? -6 : 6);
    end

    // fetch the code window
    for (int i = 0; i < WINDOW_CHIPS; i++)
      window[i] = code_chip(code, (chip + CODE_CHIPS - 1 + i) % CODE_CHIPS);

    for (int s = 0; s < BLOCK_SAMPLES; s++) begin

      // wipe off the carrier
      sample = block_data[block][s / 4][4 * (s % 4) +: 4];
      value_i = sample_value(sample[1:0]);
      value_q = sample_value(sample[3:2]);
      table_index = int'(theta >> 28);
      wiped_i = value_i * COS_TABLE[table_index] + value_q * SIN_TABLE[table_index];
      wiped_q = value_q * COS_TABLE[table_index] - value_i * SIN_TABLE[table_index];

      // correlate each tap
      for (int t = 0; t < TAPS; t++) begin
        tap_phase = (longint'(position) << 32) + fraction + longint'(t - 4) * step;
        tap_fraction = tap_phase & 64'hFFFF_FFFF;
        replica = ((tap_fraction >> 31) != 0) ? -boc11_weight[t] : boc11_weight[t];
        replica += ((((tap_fraction * 12) >> 32) & 1) != 0) ? -boc61_weight[t] : boc61_weight[t];
        if (window[int'(tap_phase >> 32)])
          replica = -replica;
        accumulator_i[t] += replica * wiped_i;
        accumulator_q[t] += replica * wiped_q;
      end

      // advance the NCOs
      theta = theta + carrier;
      fraction = fraction + rate;
      if (fraction >= 64'h1_0000_0000) begin
        fraction = fraction - 64'h1_0000_0000;
        chip = (chip + 1) % CODE_CHIPS;
        position++;
      end
    end

    // pack dumps and final state
    for (int t = 0; t < TAPS; t++)
      result.taps[t] = {{8{accumulator_q[t][23]}}, accumulator_q[t][23:0], {8{accumulator_i[t][23]}}, accumulator_i[t][23:0]};
    result.state = 0;
    result.state[31:0] = theta;
    result.state[63:32] = fraction[31:0];
    result.state[75:64] = chip[11:0];
    result.state[80:76] = code[4:0];
    return result;
  endfunction

  // enables of a pass
  function automatic logic [MAX_LANES-1:0] pass_enables(int pass_index);
    logic [MAX_LANES-1:0] enables = 0;
    for (int lane = 0; lane < lanes; lane++)
      enables[lane] = channel_enabled(pass_index * lanes + lane);
    return enables;
  endfunction

  // spectral model

  function automatic logic [15:0] scale_product(longint value);
    longint magnitude = (value < 0) ? -value : value;
    longint rounded = (magnitude + 8) >>> 4;
    longint result = (value < 0) ? -rounded : rounded;
    if (result > 32767)
      result = 32767;
    if (result < -32768)
      result = -32768;
    return result[15:0];
  endfunction

  function automatic logic [63:0] model_product(logic [47:0] beat_bins, int bank, int beat_index);
    logic [63:0] product;
    logic [127:0] stored;
    longint x_i;
    longint x_q;
    longint y_i;
    longint y_q;
    int position;
    stored = spectra_mirror[bank][beat_index / 4];
    if (!spectra_known[bank][beat_index / 4]) begin
      fail($sformatf("bench: spectra bank %0d word %0d is used but was never written", bank, beat_index / 4));
      spectra_known[bank][beat_index / 4] = 1;
    end
    for (int b = 0; b < 2; b++) begin
      position = (2 * beat_index + b) % 8;
      x_i = longint'(signed'(beat_bins[24*b +: 12]));
      x_q = longint'(signed'(beat_bins[24*b + 12 +: 12]));
      y_i = longint'(signed'(stored[16*position +: 8]));
      y_q = longint'(signed'(stored[16*position + 8 +: 8]));
      product[32*b +: 16] = scale_product(x_i * y_i - x_q * y_q);
      product[32*b + 16 +: 16] = scale_product(x_i * y_q + x_q * y_i);
    end
    return product;
  endfunction

endpackage
