// ============================================================================
// aw_queue_tb.sv: packer write bursts under AW back-pressure
// ============================================================================
`timescale 1ns/1ps

module aw_queue_tb;

  localparam int RESET_CYCLES = 64;
  localparam int MAX_WAVES    = 512;
  localparam int STALL_CYCLES = 4000;
  localparam int MAX_CYCLES   = 200000;
  localparam int FAIL_PRINTS  = 8;

  real  period_ns = 0.9434;
  logic clk       = 1'b0;
  logic rst_n     = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Packer
  // ==========================================================================
  logic         sl_valid [4];
  logic [511:0] sl_data  [4];
  logic [4:0]   sl_words [4];
  logic         sl_last  [4];
  wire          sl_ready [4];

  logic         hd_valid      = 1'b0;
  logic [1:0]   hd_simd       = '0;
  logic [3:0]   hd_wave       = '0;
  logic [7:0]   hd_mask_index = '0;
  logic [7:0]   hd_sgpr_count = '0;
  logic [47:0]  hd_pc         = '0;
  logic [31:0]  hd_exec       = '0;
  logic [23:0]  hd_save_base  = '0;

  logic         sg_valid = 1'b0;
  logic [511:0] sg_data  = '0;
  logic         sg_last  = 1'b0;
  wire          sg_ready;

  wire  [3:0]   ctx_release;
  wire          dn_valid;
  wire  [1:0]   dn_simd;
  wire  [3:0]   dn_wave;
  wire          dn_error;

  wire          axw_awvalid;
  logic         axw_awready = 1'b0;
  wire  [39:0]  axw_awaddr;
  wire  [3:0]   axw_awlen;
  wire          axw_wvalid;
  logic         axw_wready  = 1'b0;
  wire  [511:0] axw_wdata;
  wire  [63:0]  axw_wstrb;
  wire          axw_wlast;
  logic         axw_bvalid  = 1'b0;
  wire          axw_bready;
  wire  [3:0]   scan_out;

  initial begin
    for (int slice = 0; slice < 4; slice++) begin
      sl_valid[slice] = 1'b0;
      sl_data[slice]  = '0;
      sl_words[slice] = 5'd16;
      sl_last[slice]  = 1'b0;
    end
  end

  csu_packer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_in       (4'b0000),
    .scan_en       (1'b0),
    .scan_out      (scan_out),
    .sl0_valid     (sl_valid[0]),
    .sl0_data      (sl_data[0]),
    .sl0_words     (sl_words[0]),
    .sl0_last      (sl_last[0]),
    .sl0_error     (1'b0),
    .sl0_ready     (sl_ready[0]),
    .sl1_valid     (sl_valid[1]),
    .sl1_data      (sl_data[1]),
    .sl1_words     (sl_words[1]),
    .sl1_last      (sl_last[1]),
    .sl1_error     (1'b0),
    .sl1_ready     (sl_ready[1]),
    .sl2_valid     (sl_valid[2]),
    .sl2_data      (sl_data[2]),
    .sl2_words     (sl_words[2]),
    .sl2_last      (sl_last[2]),
    .sl2_error     (1'b0),
    .sl2_ready     (sl_ready[2]),
    .sl3_valid     (sl_valid[3]),
    .sl3_data      (sl_data[3]),
    .sl3_words     (sl_words[3]),
    .sl3_last      (sl_last[3]),
    .sl3_error     (1'b0),
    .sl3_ready     (sl_ready[3]),
    .hd_valid      (hd_valid),
    .hd_simd       (hd_simd),
    .hd_wave       (hd_wave),
    .hd_mask_index (hd_mask_index),
    .hd_sgpr_count (hd_sgpr_count),
    .hd_pc         (hd_pc),
    .hd_exec       (hd_exec),
    .hd_save_base  (hd_save_base),
    .hd_disabled   (1'b0),
    .sg_valid      (sg_valid),
    .sg_data       (sg_data),
    .sg_last       (sg_last),
    .sg_ready      (sg_ready),
    .ctx_release   (ctx_release),
    .dn_valid      (dn_valid),
    .dn_simd       (dn_simd),
    .dn_wave       (dn_wave),
    .dn_error      (dn_error),
    .axw_awvalid   (axw_awvalid),
    .axw_awready   (axw_awready),
    .axw_awaddr    (axw_awaddr),
    .axw_awlen     (axw_awlen),
    .axw_wvalid    (axw_wvalid),
    .axw_wready    (axw_wready),
    .axw_wdata     (axw_wdata),
    .axw_wstrb     (axw_wstrb),
    .axw_wlast     (axw_wlast),
    .axw_bvalid    (axw_bvalid),
    .axw_bready    (axw_bready),
    .axw_bresp     (2'b00)
  );

  // ==========================================================================
  // Failures and random numbers
  // ==========================================================================
  int failures;

  function automatic void fail(string reason);
    failures++;
    if (failures <= FAIL_PRINTS) begin
      $display("aw_queue_tb: FAIL %s", reason);
    end
  endfunction

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(ref int unsigned state, int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  // ==========================================================================
  // Expected slots
  // ==========================================================================
  // Lines are keyed by line address (byte address / 64)
  logic [511:0] line_data    [longint];
  logic [63:0]  line_strobe  [longint];
  int           line_wave    [longint];
  bit           line_written [longint];

  int     wave_count;
  int     wave_simd   [MAX_WAVES];
  int     wave_slot   [MAX_WAVES];
  int     wave_lines  [MAX_WAVES];
  int     wave_acked  [MAX_WAVES];
  int     wave_sgprs  [MAX_WAVES];
  int     open_waves  [4][$];
  int     done_count;

  // Every wave gets a save base of its own, so no two slots overlap
  function automatic logic [23:0] save_base_of(int wave);
    return 24'h800000 | 24'(64 * wave);
  endfunction

  function automatic longint slot_line(int wave);
    return longint'({save_base_of(wave), 16'h0} + {18'h0, wave_simd[wave][1:0], wave_slot[wave][3:0], 16'h0}) >> 6;
  endfunction

  function automatic logic [31:0] scalar_value(int wave, int index);
    return 32'h4000_0000 | (32'(wave) << 8) | 32'(index);
  endfunction

  function automatic logic [31:0] lane_value(int wave, int register, int lane);
    return 32'h8000_0000 | (32'(wave) << 13) | (32'(register) << 5) | 32'(lane);
  endfunction

  function automatic logic [31:0] record_header(int register, int kind, int payload);
    return 32'(register) | (32'(kind) << 8) | (32'(payload) << 10);
  endfunction

  // Records of the live registers: 1 in `zero_in` zero, 1 in `uniform_in`
  // uniform, the rest sparse with all 32 lanes nonzero
  function automatic void build_records(int wave, int registers, ref int unsigned state,
                                        input int zero_in, input int uniform_in,
                                        ref logic [31:0] words [$]);
    int live [$];
    int pick;

    words = {};
    for (int register = 0; register < 256; register++) begin
      live.push_back(register);
    end
    while (live.size() > registers) begin
      pick = int'(next_random(state) % live.size());
      live.delete(pick);
    end

    foreach (live[n]) begin
      pick = int'(next_random(state) % 64);
      if (zero_in > 0 && pick % zero_in == 0) begin
        words.push_back(record_header(live[n], 0, 0));
      end else if (uniform_in > 0 && pick % uniform_in == 1) begin
        words.push_back(record_header(live[n], 1, 1));
        words.push_back(lane_value(wave, live[n], 0));
      end else begin
        words.push_back(record_header(live[n], 2, 33));
        words.push_back(32'hffff_ffff);
        for (int lane = 0; lane < 32; lane++) begin
          words.push_back(lane_value(wave, live[n], lane));
        end
      end
    end
    words.push_back((32'(live.size()) << 16) | (32'd3 << 8));
  endfunction

  // Slot image: descriptor line, scalars, then the slice's words with no gap
  function automatic int new_wave(int simd, int slot, int sgprs, ref logic [31:0] records [$]);
    int          wave = wave_count;
    logic [31:0] image [$];
    longint      first;
    int          lines;
    int          words;

    wave_count++;
    wave_simd[wave]  = simd;
    wave_slot[wave]  = slot;
    wave_sgprs[wave] = sgprs;
    wave_acked[wave] = 0;

    image.push_back(32'd1);
    image.push_back(32'(simd));
    image.push_back(32'(slot));
    image.push_back(32'(wave % 256));
    image.push_back(32'(sgprs));
    image.push_back(32'hc000_0000 | 32'(wave));
    image.push_back(32'(16'(wave + 16'h5a00)));
    image.push_back(~32'(wave));
    for (int word = 8; word < 16; word++) begin
      image.push_back(32'd0);
    end
    for (int index = 0; index < sgprs; index++) begin
      image.push_back(scalar_value(wave, index));
    end
    foreach (records[n]) begin
      image.push_back(records[n]);
    end

    words = image.size();
    lines = (words + 15) / 16;
    first = slot_line(wave);
    wave_lines[wave] = lines;
    for (int line = 0; line < lines; line++) begin
      logic [511:0] data   = '0;
      logic [63:0]  strobe = '0;
      for (int word = 0; word < 16 && 16 * line + word < words; word++) begin
        data[32*word +: 32]  = image[16 * line + word];
        strobe[4*word +: 4] = 4'hf;
      end
      line_data[first + line]    = data;
      line_strobe[first + line]  = strobe;
      line_wave[first + line]    = wave;
      line_written[first + line] = 1'b0;
    end
    return wave;
  endfunction

  // ==========================================================================
  // Header and slice drivers
  // ==========================================================================
  // Inputs change on the falling edge. Each ready comes from a register, so
  // the value seen there is the one that the next rising edge uses.
  int releases [4];
  bit hd_busy;
  int sg_queue [$];
  int sg_gap_min;
  int sg_gap_max;
  int unsigned sg_state;

  // Context releases
  always @(posedge clk) begin
    if (rst_n) begin
      for (int simd = 0; simd < 4; simd++) begin
        if (ctx_release[simd]) begin
          releases[simd]++;
        end
      end
    end
  end

  // At most one descriptor every two cycles, one per SIMD until its release
  task automatic send_descriptor(int wave);
    while (hd_busy) begin
      @(negedge clk);
    end
    hd_busy = 1'b1;
    @(negedge clk);
    hd_valid      = 1'b1;
    hd_simd       = 2'(wave_simd[wave]);
    hd_wave       = 4'(wave_slot[wave]);
    hd_mask_index = 8'(wave % 256);
    hd_sgpr_count = 8'(wave_sgprs[wave]);
    hd_pc         = {16'(wave + 16'h5a00), 32'hc000_0000 | 32'(wave)};
    hd_exec       = ~32'(wave);
    hd_save_base  = save_base_of(wave);
    open_waves[wave_simd[wave]].push_back(wave);
    if (wave_sgprs[wave] > 0) begin
      sg_queue.push_back(wave);
    end
    @(negedge clk);
    hd_valid = 1'b0;
    hd_busy  = 1'b0;
  endtask

  // Scalar beats in descriptor order. Unused words of a last beat carry
  // junk, which must not reach the slot.
  initial begin
    forever begin
      @(negedge clk);
      if (sg_queue.size() > 0) begin
        automatic int wave  = sg_queue.pop_front();
        automatic int beats = (wave_sgprs[wave] + 15) / 16;
        for (int beat = 0; beat < beats; beat++) begin
          sg_valid = 1'b1;
          sg_last  = (beat == beats - 1);
          for (int word = 0; word < 16; word++) begin
            sg_data[32*word +: 32] = (16 * beat + word < wave_sgprs[wave]) ?
                                     scalar_value(wave, 16 * beat + word) : 32'hdead_0000 | 32'(word);
          end
          while (!sg_ready) begin
            @(negedge clk);
          end
          @(negedge clk);
          sg_valid = 1'b0;
          sg_last  = 1'b0;
          if (sg_gap_max > 0) begin
            repeat (sg_gap_min + int'(next_random(sg_state) % (sg_gap_max - sg_gap_min + 1))) @(negedge clk);
          end
        end
      end
    end
  end

  task automatic send_lines(int simd, ref logic [31:0] words [$], input int gap_percent,
                            ref int unsigned state);
    int lines = (words.size() + 15) / 16;

    for (int line = 0; line < lines; line++) begin
      while (gap_percent > 0 && chance(state, gap_percent)) begin
        @(negedge clk);
      end
      sl_valid[simd] = 1'b1;
      sl_last[simd]  = (line == lines - 1);
      sl_words[simd] = sl_last[simd] ? 5'(words.size() - 16 * line) : 5'd16;
      for (int word = 0; word < 16; word++) begin
        sl_data[simd][32*word +: 32] = (16 * line + word < words.size()) ?
                                       words[16 * line + word] : 32'hbad0_0000 | 32'(word);
      end
      while (!sl_ready[simd]) begin
        @(negedge clk);
      end
      @(negedge clk);
      sl_valid[simd] = 1'b0;
      sl_last[simd]  = 1'b0;
    end
  endtask

  // One wave of a SIMD: descriptor after the previous release, then the
  // slice's lines a few cycles later, as the hub and slice would send them
  task automatic save_wave(int simd, int number, int sgprs, int registers, int gap_percent,
                           int zero_in, int uniform_in, ref int unsigned state);
    logic [31:0] records [$];
    int          wave;

    while (releases[simd] < number) begin
      @(negedge clk);
    end
    build_records(wave_count, registers, state, zero_in, uniform_in, records);
    wave = new_wave(simd, number % 16, sgprs, records);
    send_descriptor(wave);
    repeat (4) @(negedge clk);
    send_lines(simd, records, gap_percent, state);
  endtask

  // ==========================================================================
  // Write slave
  // ==========================================================================
  typedef struct {
    logic [511:0] data;
    logic [63:0]  strobe;
    logic         last;
  } beat_t;

  int     aw_percent;
  int     w_percent;
  int     aw_wait_percent;
  int     b_delay_max;
  int unsigned slave_state;

  longint aw_addr  [$];
  int     aw_len   [$];
  beat_t  w_beats  [$];
  int     burst_wave  [$];
  int     burst_lines [$];

  int     aw_count;
  int     w_count;
  int     wlast_count;
  int     paired;
  int     b_count;
  int     beat_index;
  int     single_beat;
  bit     aw_wait;
  bit     b_shown;
  int     b_delay;
  int     progress;
  int     burst_owner;
  bit     burst_mixed;

  // Slot line of one beat
  function automatic void check_line(longint address, beat_t beat, int burst, int index);
    longint line = address >> 6;
    int     wave;

    if (!line_wave.exists(line)) begin
      fail($sformatf("burst %0d beat %0d at 0x%010h outside every open slot", burst, index, address));
      return;
    end
    wave = line_wave[line];
    if (index == 0) begin
      burst_owner = wave;
      burst_mixed = 1'b0;
    end else if (wave != burst_owner) begin
      burst_mixed = 1'b1;
    end
    if (line_written[line]) begin
      fail($sformatf("line 0x%010h of SIMD %0d wave %0d written twice (burst %0d)",
                     address, wave_simd[wave], wave_slot[wave], burst));
    end else if (beat.strobe !== line_strobe[line]) begin
      fail($sformatf("line 0x%010h of SIMD %0d wave %0d with strobe %h, expected %h (burst %0d)",
                     address, wave_simd[wave], wave_slot[wave], beat.strobe, line_strobe[line], burst));
    end else begin
      for (int word = 0; word < 16; word++) begin
        if (line_strobe[line][4*word] && beat.data[32*word +: 32] !== line_data[line][32*word +: 32]) begin
          fail($sformatf("line 0x%010h of SIMD %0d wave %0d word %0d is %h, expected %h (burst %0d)",
                         address, wave_simd[wave], wave_slot[wave], word, beat.data[32*word +: 32],
                         line_data[line][32*word +: 32], burst));
          break;
        end
      end
    end
    line_written[line] = 1'b1;
  endfunction

  // W bursts pair with AWs in order. Beats wait here for their AW.
  function automatic void pair_beats();
    while (w_beats.size() > 0 && aw_addr.size() > 0) begin
      beat_t  beat    = w_beats.pop_front();
      longint address = aw_addr[0] + 64 * beat_index;

      if (beat.last && beat_index != aw_len[0]) begin
        fail($sformatf("burst %0d at 0x%010h has AWLEN %0d but WLAST on beat %0d",
                       paired, aw_addr[0], aw_len[0], beat_index + 1));
      end else if (!beat.last && beat_index == aw_len[0]) begin
        fail($sformatf("burst %0d at 0x%010h has AWLEN %0d but WLAST low on beat %0d",
                       paired, aw_addr[0], aw_len[0], beat_index + 1));
      end
      check_line(address, beat, paired, beat_index);

      if (beat.last) begin
        if (burst_mixed) begin
          fail($sformatf("burst %0d at 0x%010h spans two slots", paired, aw_addr[0]));
        end
        burst_wave.push_back(burst_owner);
        burst_lines.push_back(beat_index + 1);
        void'(aw_addr.pop_front());
        void'(aw_len.pop_front());
        paired++;
        beat_index = 0;
      end else begin
        beat_index++;
      end
    end
  endfunction

  // Handshakes
  always @(posedge clk) begin
    if (rst_n) begin
      if (axw_awvalid && axw_awready) begin
        if (axw_awaddr[5:0] != 6'd0) begin
          fail($sformatf("AW %0d at 0x%010h is not line aligned", aw_count, axw_awaddr));
        end
        if (32'(axw_awaddr[9:0]) + 64 * (32'(axw_awlen) + 1) > 1024) begin
          fail($sformatf("AW %0d at 0x%010h with AWLEN %0d crosses a 1 KB boundary",
                         aw_count, axw_awaddr, axw_awlen));
        end
        aw_addr.push_back(longint'(axw_awaddr));
        aw_len.push_back(int'(axw_awlen));
        single_beat += (axw_awlen == 4'd0);
        aw_count++;
        aw_wait = chance(slave_state, aw_wait_percent);
        progress++;
      end

      if (axw_wvalid && axw_wready) begin
        beat_t beat;
        beat.data   = axw_wdata;
        beat.strobe = axw_wstrb;
        beat.last   = axw_wlast;
        w_beats.push_back(beat);
        w_count++;
        wlast_count += axw_wlast;
        progress++;
      end

      pair_beats();

      if (axw_bvalid && axw_bready) begin
        automatic int wave  = burst_wave.pop_front();
        automatic int lines = burst_lines.pop_front();
        wave_acked[wave] += lines;
        b_count++;
        b_shown = 1'b0;
        b_delay = (b_delay_max > 0) ? int'(next_random(slave_state) % (b_delay_max + 1)) : 0;
        progress++;
      end
    end
  end

  // AWREADY may wait until the burst's last W beat is in. A burst is owed
  // its OKAY once both its AW and its last W beat are taken.
  always @(negedge clk) begin
    if (!rst_n) begin
      axw_awready = 1'b0;
      axw_wready  = 1'b0;
      axw_bvalid  = 1'b0;
    end else begin
      axw_wready  = chance(slave_state, w_percent);
      axw_awready = chance(slave_state, aw_percent) && (!aw_wait || wlast_count > aw_count);
      if (b_count < paired && !b_shown) begin
        if (b_delay > 0) begin
          b_delay--;
        end else begin
          b_shown = 1'b1;
        end
      end
      axw_bvalid = b_shown;
    end
  end

  // ==========================================================================
  // Done reports
  // ==========================================================================
  always @(posedge clk) begin
    if (rst_n && dn_valid) begin
      progress++;
      if (open_waves[dn_simd].size() == 0) begin
        fail($sformatf("done of SIMD %0d wave %0d, which has no open wave", dn_simd, dn_wave));
      end else begin
        automatic int wave = open_waves[dn_simd].pop_front();
        if (dn_wave != 4'(wave_slot[wave])) begin
          fail($sformatf("done of SIMD %0d wave %0d, expected wave %0d", dn_simd, dn_wave, wave_slot[wave]));
        end else if (dn_error !== 1'b0) begin
          fail($sformatf("done of SIMD %0d wave %0d with error %b", dn_simd, dn_wave, dn_error));
        end else if (wave_acked[wave] != wave_lines[wave]) begin
          fail($sformatf("done of SIMD %0d wave %0d with %0d of its %0d lines answered by B",
                         dn_simd, dn_wave, wave_acked[wave], wave_lines[wave]));
        end
        done_count++;
      end
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================
  // SIMD 2 sends headers of 128 scalars, a beat every other cycle, while
  // slice 3 has a line ready in every cycle. Each line then closes a burst
  // of its own, and AWREADY waits for the burst's W beat.
  localparam int ALTERNATE_WAVES = 48;

  bit header_waves_sent;

  // SIMD 2's headers, then SIMD 3's record waves until those are sent
  task automatic alternate_headers(int unsigned state);
    for (int number = 0; number < ALTERNATE_WAVES; number++) begin
      save_wave(2, number, 128, 0, 0, 0, 0, state);
    end
    header_waves_sent = 1'b1;
  endtask

  task automatic alternate_lines();
    int unsigned lines_state;
    lines_state = 32'h0bad_cafe;
    for (int number = 0; !header_waves_sent; number++) begin
      save_wave(3, number, 0, 96, 0, 0, 0, lines_state);
    end
  endtask

  task automatic run_alternate(int seed);
    aw_percent      = 100;
    aw_wait_percent = 100;
    w_percent       = 25;
    b_delay_max     = 0;
    sg_gap_min      = 1;
    sg_gap_max      = 1;
    sg_state        = 32'h9e37_79b9;
    slave_state     = 32'h2545_f491 ^ 32'(seed);
    aw_wait         = 1'b1;

    fork
      alternate_headers(32'h1234_5678);
      alternate_lines();
    join
  endtask

  // Four SIMDs save large waves at once against a random slave
  localparam int RANDOM_WAVES = 8;

  task automatic run_random(int seed);
    aw_percent      = 15;
    aw_wait_percent = 50;
    w_percent       = 25;
    b_delay_max     = 3;
    sg_gap_min      = 0;
    sg_gap_max      = 2;
    sg_state        = 32'h9e37_79b9 ^ 32'(seed);
    slave_state     = 32'h7f4a_7c15 ^ 32'(seed);
    aw_wait         = chance(slave_state, aw_wait_percent);

    fork
      random_waves(0, seed);
      random_waves(1, seed);
      random_waves(2, seed);
      random_waves(3, seed);
    join
  endtask

  task automatic random_waves(int simd, int seed);
    int unsigned state;
    int          sgprs;
    int          registers;
    state = 32'h5bd1_e995 ^ (32'(seed) << 4) ^ 32'(simd);
    for (int number = 0; number < RANDOM_WAVES; number++) begin
      sgprs     = 112 + int'(next_random(state) % 17);
      registers = 64 + int'(next_random(state) % 49);
      save_wave(simd, number, sgprs, registers, 10, 16, 16, state);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  string test = "";
  bit    reported = 1'b0;

  task automatic finish_run();
    if (!reported) begin
      reported = 1'b1;
      if (failures == 0) begin
        if (w_beats.size() != 0 || aw_addr.size() != 0 || paired != aw_count || b_count != paired) begin
          fail($sformatf("at the end %0d AW, %0d W bursts paired, %0d B, %0d W beats without AW",
                         aw_count, paired, b_count, w_beats.size()));
        end
      end
      $display("aw_queue_tb: %s: %0d waves, %0d done, %0d bursts (%0d of one beat), %0d W beats, %0d B",
               test, wave_count, done_count, aw_count, single_beat, w_count, b_count);
      if (failures != 0) begin
        $display("aw_queue_tb: %0d failed checks", failures);
        $display("BENCH FAIL");
        $error("aw_queue_tb: failed");
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    end
  endtask

  initial begin
    int seed;

    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    case (test)
      "alternate": run_alternate(seed);
      "random":    run_random(seed);
      default: fail($sformatf("unknown test '%s' (alternate or random)", test));
    endcase
    while (done_count < wave_count && failures == 0) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    finish_run();
  end

  // Watchdog: no progress for STALL_CYCLES, a run over MAX_CYCLES, or a
  // failure, which ends the run 20 cycles later
  initial begin
    int quiet;
    int cycles;
    int last_progress;

    last_progress = 0;
    quiet         = 0;
    cycles        = 0;
    @(posedge rst_n);
    while (quiet < STALL_CYCLES && cycles < MAX_CYCLES && failures == 0) begin
      @(posedge clk);
      cycles++;
      quiet = (progress == last_progress) ? quiet + 1 : 0;
      last_progress = progress;
    end
    if (failures == 0) begin
      fail($sformatf("watchdog after %0d cycles, %0d idle: %0d of %0d waves done",
                     cycles, quiet, done_count, wave_count));
    end
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
