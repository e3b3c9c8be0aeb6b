// ============================================================================
// framing_tb.sv: last flags of the scalar beats through csu_top
// ============================================================================
`timescale 1ns/1ps

module framing_tb;
  import csu_tb_pkg::*;

  localparam real         CLK_PERIOD   = 0.9434;
  localparam real         RING_PERIOD  = 10.0;
  localparam int          RESET_CYCLES = 64;
  localparam int          MAX_STOPS    = 64;
  localparam int          MAX_BEATS    = 512;
  localparam int          MAX_WORDS    = 1 << 16;
  localparam int          MAX_CYCLES   = 100000;
  localparam int          IDLE_LIMIT   = 4000;
  localparam int          SETTLE       = 300;
  localparam int          HANG_CYCLES  = 600;
  localparam int          RESET_DELAY  = 8;
  localparam real         SHIFT_PERIOD = 5.0;
  // A scan load longer than the longest chain (3,291 flip-flops)
  localparam int          SHIFT_CYCLES = 3300;
  localparam int          RACE_GAP     = 20;
  localparam int          FIRST_OFFSET = -9;

  localparam logic [5:0]  RING_ID      = 6'd19;
  localparam logic [23:0] SAVE_BASE    = 24'h51_23f0;
  localparam logic [31:0] MASK_BASE    = 32'h0062_1100;
  localparam logic [4:0]  ENABLE       = 5'b01111;
  localparam logic [4:0]  ENABLE_ALL   = 5'b11111;

  localparam logic [3:0]  R_SAVE_BASE  = 4'd0;
  localparam logic [3:0]  R_MASK_BASE  = 4'd1;
  localparam logic [3:0]  R_ENABLE     = 4'd2;
  localparam logic [3:0]  R_STATUS     = 4'd4;

  localparam int          WAITING      = 0;
  localparam int          PRESENTED    = 1;
  localparam int          ACKED        = 2;
  localparam int          DONE         = 3;
  localparam int          DROPPED      = 4;
  localparam int          WITHDRAWN    = 5;

  localparam int          SWITCH       = 0;
  localparam int          RESET        = 1;
  localparam int          SHIFT_RESET  = 2;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk        = 1'b0;
  logic         rst_n      = 1'b0;
  logic         ring_clk   = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [22:0]  scan_in    = '0;
  logic [22:0]  scan_out;

  logic         rf_req_valid [4];
  logic [3:0]   rf_req_wave  [4];
  logic [7:0]   rf_req_index [4];
  logic         rf_req_half  [4];
  logic         rf_rd_valid  [4];
  logic [511:0] rf_rd_data   [4];

  logic [3:0]   seq_stop_ready;
  logic         seq_stop_valid      = 1'b0;
  logic [1:0]   seq_stop_simd       = '0;
  logic [3:0]   seq_stop_wave       = '0;
  logic [47:0]  seq_stop_pc         = '0;
  logic [31:0]  seq_stop_exec       = '0;
  logic [7:0]   seq_stop_mask_index = '0;
  logic [7:0]   seq_stop_sgpr_count = '0;
  logic         seq_stop_ack;
  logic         seq_sgpr_valid      = 1'b0;
  logic [511:0] seq_sgpr_data       = '0;
  logic         seq_sgpr_last       = 1'b0;
  logic         seq_sgpr_ready;
  logic         seq_done_valid;
  logic [1:0]   seq_done_simd;
  logic [3:0]   seq_done_wave;
  logic         seq_done_error;

  logic         axw_awvalid;
  logic         axw_awready = 1'b0;
  logic [3:0]   axw_awid;
  logic [39:0]  axw_awaddr;
  logic [7:0]   axw_awlen;
  logic [2:0]   axw_awsize;
  logic [1:0]   axw_awburst;
  logic [3:0]   axw_awcache;
  logic [2:0]   axw_awprot;
  logic         axw_wvalid;
  logic         axw_wready  = 1'b0;
  logic [511:0] axw_wdata;
  logic [63:0]  axw_wstrb;
  logic         axw_wlast;
  logic         axw_bvalid  = 1'b0;
  logic         axw_bready;
  logic [1:0]   axw_bresp   = 2'b00;

  logic         axr_arvalid;
  logic         axr_arready = 1'b0;
  logic [3:0]   axr_arid;
  logic [39:0]  axr_araddr;
  logic [7:0]   axr_arlen;
  logic [2:0]   axr_arsize;
  logic [1:0]   axr_arburst;
  logic [3:0]   axr_arcache;
  logic [2:0]   axr_arprot;
  logic         axr_rvalid  = 1'b0;
  logic         axr_rready;
  logic [127:0] axr_rdata   = '0;
  logic [1:0]   axr_rresp   = 2'b00;
  logic         axr_rlast   = 1'b0;

  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic [5:0]   ring_in_node  = '0;
  logic [3:0]   ring_in_addr  = '0;
  logic [31:0]  ring_in_data  = '0;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic [5:0]   ring_out_node;
  logic [3:0]   ring_out_addr;
  logic [31:0]  ring_out_data;

  csu_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .rf0_req_valid       (rf_req_valid[0]),
    .rf0_req_wave        (rf_req_wave[0]),
    .rf0_req_index       (rf_req_index[0]),
    .rf0_req_half        (rf_req_half[0]),
    .rf0_rd_valid        (rf_rd_valid[0]),
    .rf0_rd_data         (rf_rd_data[0]),
    .rf1_req_valid       (rf_req_valid[1]),
    .rf1_req_wave        (rf_req_wave[1]),
    .rf1_req_index       (rf_req_index[1]),
    .rf1_req_half        (rf_req_half[1]),
    .rf1_rd_valid        (rf_rd_valid[1]),
    .rf1_rd_data         (rf_rd_data[1]),
    .rf2_req_valid       (rf_req_valid[2]),
    .rf2_req_wave        (rf_req_wave[2]),
    .rf2_req_index       (rf_req_index[2]),
    .rf2_req_half        (rf_req_half[2]),
    .rf2_rd_valid        (rf_rd_valid[2]),
    .rf2_rd_data         (rf_rd_data[2]),
    .rf3_req_valid       (rf_req_valid[3]),
    .rf3_req_wave        (rf_req_wave[3]),
    .rf3_req_index       (rf_req_index[3]),
    .rf3_req_half        (rf_req_half[3]),
    .rf3_rd_valid        (rf_rd_valid[3]),
    .rf3_rd_data         (rf_rd_data[3]),
    .seq_stop_ready      (seq_stop_ready),
    .seq_stop_valid      (seq_stop_valid),
    .seq_stop_simd       (seq_stop_simd),
    .seq_stop_wave       (seq_stop_wave),
    .seq_stop_pc         (seq_stop_pc),
    .seq_stop_exec       (seq_stop_exec),
    .seq_stop_mask_index (seq_stop_mask_index),
    .seq_stop_sgpr_count (seq_stop_sgpr_count),
    .seq_stop_ack        (seq_stop_ack),
    .seq_sgpr_valid      (seq_sgpr_valid),
    .seq_sgpr_data       (seq_sgpr_data),
    .seq_sgpr_last       (seq_sgpr_last),
    .seq_sgpr_ready      (seq_sgpr_ready),
    .seq_done_valid      (seq_done_valid),
    .seq_done_simd       (seq_done_simd),
    .seq_done_wave       (seq_done_wave),
    .seq_done_error      (seq_done_error),
    .axw_awvalid         (axw_awvalid),
    .axw_awready         (axw_awready),
    .axw_awid            (axw_awid),
    .axw_awaddr          (axw_awaddr),
    .axw_awlen           (axw_awlen),
    .axw_awsize          (axw_awsize),
    .axw_awburst         (axw_awburst),
    .axw_awcache         (axw_awcache),
    .axw_awprot          (axw_awprot),
    .axw_wvalid          (axw_wvalid),
    .axw_wready          (axw_wready),
    .axw_wdata           (axw_wdata),
    .axw_wstrb           (axw_wstrb),
    .axw_wlast           (axw_wlast),
    .axw_bvalid          (axw_bvalid),
    .axw_bready          (axw_bready),
    .axw_bid             (4'd0),
    .axw_bresp           (axw_bresp),
    .axr_arvalid         (axr_arvalid),
    .axr_arready         (axr_arready),
    .axr_arid            (axr_arid),
    .axr_araddr          (axr_araddr),
    .axr_arlen           (axr_arlen),
    .axr_arsize          (axr_arsize),
    .axr_arburst         (axr_arburst),
    .axr_arcache         (axr_arcache),
    .axr_arprot          (axr_arprot),
    .axr_rvalid          (axr_rvalid),
    .axr_rready          (axr_rready),
    .axr_rid             (4'd0),
    .axr_rdata           (axr_rdata),
    .axr_rresp           (axr_rresp),
    .axr_rlast           (axr_rlast),
    .ring_id             (RING_ID),
    .ring_in_valid       (ring_in_valid),
    .ring_in_write       (ring_in_write),
    .ring_in_node        (ring_in_node),
    .ring_in_addr        (ring_in_addr),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_write      (ring_out_write),
    .ring_out_node       (ring_out_node),
    .ring_out_addr       (ring_out_addr),
    .ring_out_data       (ring_out_data)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both clocks run at 200 MHz in a scan shift
  logic slow_clocks = 1'b0;

  always begin
    if (slow_clocks)
      #(SHIFT_PERIOD / 2);
    else
      #(CLK_PERIOD / 2);
    clk = ~clk;
  end

  initial begin
    #3.3;
    forever begin
      if (slow_clocks)
        #(SHIFT_PERIOD / 2);
      else
        #(RING_PERIOD / 2);
      ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Run settings and checks
  // ==========================================================================
  string  test_name;
  string  data_folder;
  int     aw_ready_pct;
  int     w_ready_pct;
  int     b_delay_max;
  int     exokay_pct;
  int     failures = 0;
  longint cycle = 0;
  longint last_progress = 0;
  logic   clean_flags = 1'b0;
  string  done_out = "";
  string  done_ref = "";

  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return limit <= 1 ? 0 : int'(random_word() % limit);
  endfunction

  function automatic logic chance(int pct);
    return random_below(100) < pct;
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= 60)
      $display("framing_tb: FAIL %s", message);
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================
  localparam int MAX_PARTS = 4;

  logic [511:0] stop_line    [MAX_STOPS];
  logic [515:0] beat_line    [MAX_BEATS];
  logic [255:0] mask_line    [256];
  logic [31:0]  expect_word  [MAX_WORDS];
  logic [63:0]  expect_entry [MAX_STOPS];
  int           stop_count;
  int           beat_count;
  int           beat_owner   [MAX_BEATS];
  int           taken_end    [MAX_STOPS];
  int           slot_stop    [64];
  logic [31:0]  race_line    [MAX_STOPS];
  string        fault_name   [6] = '{"ok", "early", "missing", "late", "fewer", "extra"};

  int           part_count;
  int           part_end        [MAX_PARTS];
  int           part_beat_start [MAX_PARTS];
  int           part_beat_end   [MAX_PARTS];
  int           part_dones      [MAX_PARTS];
  int           part_acks       [MAX_PARTS];

  function automatic int field(int k, int w);
    return int'(stop_line[k][32*w +: 32]);
  endfunction

  function automatic int stop_simd(int k);      return field(k, 0); endfunction
  function automatic int stop_wave(int k);      return field(k, 1); endfunction
  function automatic int stop_index(int k);     return field(k, 2); endfunction
  function automatic int stop_sgprs(int k);     return field(k, 3); endfunction
  function automatic int stop_seed(int k);      return field(k, 7); endfunction
  function automatic int stop_disabled(int k);  return field(k, 11) & 1; endfunction
  function automatic int stop_sent(int k);      return field(k, 12); endfunction
  function automatic int stop_first(int k);     return field(k, 13); endfunction
  function automatic int stop_error(int k);     return field(k, 14); endfunction
  function automatic int stop_fault(int k);     return field(k, 15) & 255; endfunction
  function automatic int stop_part(int k);      return (field(k, 15) >> 8) & 255; endfunction
  function automatic int stop_held(int k);      return (field(k, 15) >> 16) & 1; endfunction
  function automatic int stop_dropped(int k);   return (field(k, 15) >> 17) & 1; endfunction
  function automatic int stop_withdrawn(int k); return (field(k, 15) >> 18) & 1; endfunction
  function automatic int stop_race(int k);      return (field(k, 15) >> 19) & 1; endfunction
  function automatic logic [4:0] race_before(int k); return race_line[k][28:24]; endfunction
  function automatic logic [4:0] race_after(int k);  return race_line[k][20:16]; endfunction
  function automatic int race_offset(int k);    return int'(signed'(race_line[k][15:0])); endfunction
  function automatic int image_offset(int k);   return int'(expect_entry[k][63:32]); endfunction
  function automatic int image_words(int k);    return int'(expect_entry[k][31:0]); endfunction
  function automatic int image_lines(int k);    return (image_words(k) + 15) / 16; endfunction

  function automatic string stop_name(int k);
    return $sformatf("stop %0d, %s", k, fault_name[stop_fault(k) % 6]);
  endfunction

  function automatic logic [39:0] slot_base(int k);
    return 40'({SAVE_BASE, 16'h0}) + (40'(stop_simd(k) * 16 + stop_wave(k)) << 16);
  endfunction

  // Parts of each run, their ENABLE and the event that ends each
  function automatic int run_parts();
    case (test_name)
      "enable":      return 2;
      "enable_open": return 4;
      "reset":       return 3;
      default:       return 1;
    endcase
  endfunction

  function automatic logic [4:0] part_enable(int part);
    if (test_name == "enable")
      return part == 0 ? ENABLE : ENABLE_ALL;
    if (test_name == "enable_race")
      return ENABLE_ALL;
    if (test_name == "enable_open")
      case (part)
        0:       return ENABLE;
        1:       return 5'b10111;
        2:       return 5'b11110;
        default: return ENABLE_ALL;
      endcase
    return ENABLE;
  endfunction

  function automatic int part_event(int part);
    if (test_name == "reset")
      return part == 0 ? RESET : SHIFT_RESET;
    return SWITCH;
  endfunction

  function automatic logic [4:0] stop_enable(int k);
    return part_enable(stop_part(k));
  endfunction

  function automatic logic enables(logic [4:0] enable, int simd);
    return enable[0] && enable[1 + simd];
  endfunction

  // A file that the run needs must exist, since a missing one would only
  // leave its array as it was. Arrays start all ones, which no entry is, so
  // that a short file shows in two-state simulators too.
  function automatic void require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "framing_tb: cannot read %s", path);
    $fclose(handle);
  endfunction

  task automatic load_case();
    string      folder;
    int         slot;
    int         part;
    int         marked;
    logic [3:0] clean_line [MAX_BEATS];
    folder = {data_folder, "/"};
    for (int k = 0; k < MAX_STOPS; k++) begin
      stop_line[k] = '1;
      race_line[k] = '1;
    end
    for (int b = 0; b < MAX_BEATS; b++) begin
      beat_line[b]  = '0;
      clean_line[b] = '1;
    end
    require_file({folder, "stops.hex"});
    $readmemh({folder, "stops.hex"}, stop_line);
    $readmemh({folder, "beats.hex"}, beat_line);
    $readmemh({folder, "masks.hex"}, mask_line);
    $readmemh({folder, "expect.hex"}, expect_word);
    $readmemh({folder, "expect_index.hex"}, expect_entry);
    if (clean_flags) begin
      require_file({folder, "clean.hex"});
      $readmemh({folder, "clean.hex"}, clean_line);
    end
    if (test_name == "enable_race") begin
      require_file({folder, "race.hex"});
      $readmemh({folder, "race.hex"}, race_line);
    end

    // Word 0 of a stop is its SIMD, so a stop line is never all ones
    stop_count = 0;
    while (stop_count < MAX_STOPS && stop_line[stop_count] !== '1)
      stop_count++;
    if (stop_count == 0)
      $fatal(1, "framing_tb: no stops in %sstops.hex", folder);

    // A slot may be used again only by an enabled wave after a disabled one,
    // and its reads and writes then belong to the enabled wave
    for (int s = 0; s < 64; s++)
      slot_stop[s] = -1;
    for (int p = 0; p < MAX_PARTS; p++) begin
      part_end[p]   = 0;
      part_dones[p] = 0;
      part_acks[p]  = 0;
    end
    part_count = 1;
    beat_count = 0;
    for (int k = 0; k < stop_count; k++) begin
      part = stop_part(k);
      if (part >= run_parts() || (k == 0 ? part != 0 : part != stop_part(k - 1) && part != stop_part(k - 1) + 1))
        $fatal(1, "framing_tb: stop %0d in part %0d of run %s", k, part, test_name);
      if (part == part_count) begin
        part_count++;
        part_dones[part] = part_dones[part - 1];
        part_acks[part]  = part_acks[part - 1];
      end
      slot = stop_simd(k) * 16 + stop_wave(k);
      if (slot_stop[slot] >= 0 && (stop_disabled(slot_stop[slot]) == 0 || stop_disabled(k) != 0))
        $fatal(1, "framing_tb: two stops of SIMD %0d wave %0d", stop_simd(k), stop_wave(k));
      slot_stop[slot] = k;
      if (stop_race(k) != 0) begin
        if (test_name != "enable_race" || race_line[k] == '1 || stop_disabled(k) != 0
            || race_before(k) != (k == 0 ? part_enable(0) : race_after(k - 1))
            || enables(race_before(k), stop_simd(k)) == enables(race_after(k), stop_simd(k))
            || race_offset(k) < FIRST_OFFSET)
          $fatal(1, "framing_tb: stop %0d has no write of ENABLE that turns its SIMD off or on", k);
      end else if (stop_disabled(k) != (enables(stop_enable(k), stop_simd(k)) ? 0 : 1)) begin
        $fatal(1, "framing_tb: stop %0d disagrees with ENABLE %b", k, stop_enable(k));
      end
      marked = stop_held(k) + stop_dropped(k) + stop_withdrawn(k);
      if (marked > 1 || (marked == 1 && part == run_parts() - 1)
          || (stop_held(k) != 0 && part_event(part) != SWITCH)
          || (stop_dropped(k) + stop_withdrawn(k) != 0 && part_event(part) == SWITCH))
        $fatal(1, "framing_tb: stop %0d is marked for an event that its part does not end with", k);

      // Beats restart after a reset
      if (k == 0 || part != stop_part(k - 1)) begin
        part_beat_start[part] = beat_count;
        if (k == 0 || part_event(part - 1) != SWITCH)
          taken_end[k] = beat_count;
        else
          taken_end[k] = taken_end[k - 1];
      end else begin
        taken_end[k] = taken_end[k - 1];
      end
      if (stop_withdrawn(k) == 0)
        taken_end[k] += (stop_sgprs(k) + 15) / 16;
      for (int b = 0; b < stop_sent(k); b++)
        beat_owner[stop_first(k) + b] = k;
      beat_count += stop_sent(k);
      part_beat_end[part] = beat_count;
      part_end[part] = k + 1;
      if (stop_dropped(k) == 0 && stop_withdrawn(k) == 0)
        part_dones[part]++;
      if (stop_withdrawn(k) == 0)
        part_acks[part]++;
    end
    if (part_count != run_parts())
      $fatal(1, "framing_tb: %0d parts in run %s, expected %0d", part_count, test_name, run_parts());
    if (taken_end[stop_count - 1] != beat_count)
      $fatal(1, "framing_tb: %0d beats sent, %0d taken by count", beat_count, taken_end[stop_count - 1]);
    if (test_name == "enable_race" && stop_race(0) == 0)
      $fatal(1, "framing_tb: run enable_race with stops that race no write");

    // Flags that agree with every beat's place, for the run with clean flags
    if (clean_flags) begin
      if (clean_line[beat_count - 1] == '1 || clean_line[beat_count] != '1)
        $fatal(1, "framing_tb: %sclean.hex does not hold one flag for each of %0d beats", folder, beat_count);
      for (int b = 0; b < beat_count; b++)
        beat_line[b][512] = clean_line[b][0];
    end
    $display("framing_tb: run %s, %0d stops, %0d scalar beats", test_name, stop_count, beat_count);
  endtask

  // ==========================================================================
  // Stop state
  // ==========================================================================
  int     state      [MAX_STOPS];
  int     next_read  [MAX_STOPS];
  int     open_q     [4][$];
  int     next_stop  = 0;
  int     presented  = -1;
  int     beat_head  = 0;
  int     acks       = 0;
  int     dones      = 0;
  int     error_dones = 0;
  int     released   = 0;
  logic   ack_last   = 1'b0;
  logic   shifting   = 1'b0;

  longint  done_cycle   [MAX_STOPS];
  longint  ref_cycle    [MAX_STOPS];
  realtime shown_at     [MAX_STOPS];
  realtime acked_at     [MAX_STOPS];
  logic    race_saved   [MAX_STOPS];
  realtime race_written [MAX_STOPS];
  realtime race_applied [MAX_STOPS];

  function automatic logic [255:0] live_mask(int k);
    return mask_line[stop_index(k)];
  endfunction

  function automatic int first_live(int k, int from);
    for (int r = from; r < 256; r++)
      if (live_mask(k)[r])
        return r;
    return 256;
  endfunction

  // A wave that races a write of ENABLE counts as enabled from its first
  // register read or line, and as disabled if it is reported done without
  function automatic logic claim_enabled(int k);
    if (stop_race(k) != 0) begin
      race_saved[k] = 1'b1;
      return 1'b1;
    end
    return stop_disabled(k) == 0;
  endfunction

  function automatic string race_outcome(int k);
    return race_saved[k] ? "saved" : "not saved";
  endfunction

  function automatic string race_note(int k);
    if (stop_race(k) == 0)
      return "";
    return {", ", race_outcome(k)};
  endfunction

  function automatic int wanted_error(int k);
    if (stop_race(k) != 0)
      return race_saved[k] ? stop_error(k) : 1;
    if (clean_flags && stop_disabled(k) == 0)
      return 0;
    return stop_error(k);
  endfunction

  // ==========================================================================
  // Sequencer: stop port
  // ==========================================================================
  // A stop is presented half a cycle after the edge, from the ready bits of
  // that cycle, so that stops follow each other as soon as ready allows.
  logic stops_open = 1'b0;
  int   stop_limit = 0;

  always @(negedge clk) begin : stop_present
    int k;
    if (presented >= 0 && state[presented] != PRESENTED) begin
      presented      = -1;
      seq_stop_valid = 1'b0;
    end
    if (presented < 0) begin
      seq_stop_simd       = 2'(random_below(4));
      seq_stop_wave       = 4'(random_below(16));
      seq_stop_pc         = {random_word(), random_word()} >> 16;
      seq_stop_exec       = random_word();
      seq_stop_mask_index = 8'(random_below(256));
      seq_stop_sgpr_count = 8'(random_below(256));
    end
    if (stops_open && !shifting && rst_n && presented < 0 && next_stop < stop_limit
        && seq_stop_ready[stop_simd(next_stop)]) begin
      k = next_stop;
      if (stop_withdrawn(k) != 0)
        fail($sformatf("SIMD %0d ready while a wave of it waits for a beat (%s)", stop_simd(k), stop_name(k)));
      next_stop++;
      presented           = k;
      state[k]            = PRESENTED;
      shown_at[k]         = $realtime;
      seq_stop_valid      = 1'b1;
      seq_stop_simd       = 2'(stop_simd(k));
      seq_stop_wave       = 4'(stop_wave(k));
      seq_stop_pc         = {16'(field(k, 5)), 32'(field(k, 4))};
      seq_stop_exec       = 32'(field(k, 6));
      seq_stop_mask_index = 8'(stop_index(k));
      seq_stop_sgpr_count = 8'(stop_sgprs(k));
    end
  end

  task automatic stop_step();
    int k;
    if (seq_stop_ack) begin
      if (ack_last)
        fail("seq_stop_ack high in two consecutive cycles");
      if (!seq_stop_valid || presented < 0) begin
        fail("seq_stop_ack with no stop presented");
      end else begin
        k = presented;
        state[k] = ACKED;
        acked_at[k] = $realtime;
        acks++;
        next_read[k] = 2 * first_live(k, 0);
        open_q[stop_simd(k)].push_back(k);
        last_progress = cycle;
      end
    end
    ack_last = seq_stop_ack;
  endtask

  // ==========================================================================
  // Sequencer: scalar beats
  // ==========================================================================
  // Beats go out back to back, each once the stop that it is sent for has
  // been acknowledged. The beats of a held stop wait until its part's switch
  // of ENABLE is applied.
  function automatic logic beat_due(int b);
    int k;
    k = beat_owner[b];
    return (state[k] == ACKED || state[k] == DONE) && (stop_held(k) == 0 || released > stop_part(k));
  endfunction

  task automatic beat_step();
    logic moved;
    moved = seq_sgpr_valid && seq_sgpr_ready;
    if (moved) begin
      beat_head++;
      last_progress = cycle;
    end
    if (!seq_sgpr_valid || moved) begin
      if (beat_head < beat_count && beat_due(beat_head)) begin
        seq_sgpr_valid <= 1'b1;
        seq_sgpr_data  <= beat_line[beat_head][511:0];
        seq_sgpr_last  <= beat_line[beat_head][512];
      end else begin
        seq_sgpr_valid <= 1'b0;
        seq_sgpr_data  <= {16{random_word()}};
        seq_sgpr_last  <= random_below(2) == 1;
      end
    end
  endtask

  // ==========================================================================
  // Memory of the write slave
  // ==========================================================================
  logic [511:0] mem_data     [longint unsigned];
  logic [63:0]  mem_strobe   [longint unsigned];
  logic         mem_answered [longint unsigned];

  // Stop whose slot holds a byte address, or -1
  function automatic int stop_at(logic [39:0] address);
    logic [23:0] slot;
    slot = address[39:16] - SAVE_BASE;
    if (slot >= 24'd64)
      return -1;
    return slot_stop[slot];
  endfunction

  function automatic logic [63:0] line_strobe(int k, int line);
    int tail;
    tail = image_words(k) - 16 * line;
    return tail >= 16 ? '1 : (64'd1 << (4 * tail)) - 64'd1;
  endfunction

  function automatic void check_slot(int k);
    longint unsigned line_address;
    int              mismatches;
    logic [31:0]     seen;
    logic [31:0]     wanted;
    mismatches = 0;
    for (int line = 0; line < image_lines(k); line++) begin
      line_address = longint'(slot_base(k)) >> 6;
      line_address += line;
      if (!mem_data.exists(line_address)) begin
        fail($sformatf("slot of SIMD %0d wave %0d: line %0d not written before its done report (%s)",
                       stop_simd(k), stop_wave(k), line, stop_name(k)));
        return;
      end
      if (!mem_answered[line_address])
        fail($sformatf("slot of SIMD %0d wave %0d: done report before the B response of line %0d (%s)",
                       stop_simd(k), stop_wave(k), line, stop_name(k)));
      if (mem_strobe[line_address] != line_strobe(k, line))
        fail($sformatf("slot of SIMD %0d wave %0d: line %0d strobes %016h, expected %016h (%s)",
                       stop_simd(k), stop_wave(k), line, mem_strobe[line_address], line_strobe(k, line),
                       stop_name(k)));
      for (int w = 0; w < 16 && 16 * line + w < image_words(k); w++) begin
        seen   = mem_data[line_address][32*w +: 32];
        wanted = expect_word[image_offset(k) + 16 * line + w];
        if (seen !== wanted) begin
          if (mismatches < 3)
            fail($sformatf("slot of SIMD %0d wave %0d: word %0d is %08h, expected %08h (%s)",
                           stop_simd(k), stop_wave(k), 16 * line + w, seen, wanted, stop_name(k)));
          mismatches++;
        end
      end
    end
    if (mismatches > 3)
      fail($sformatf("slot of SIMD %0d wave %0d: %0d words differ in all", stop_simd(k), stop_wave(k),
                     mismatches));
  endfunction

  // ==========================================================================
  // Sequencer: done reports
  // ==========================================================================
  task automatic done_step();
    int s;
    int k;
    int place;
    if (!seq_done_valid)
      return;
    s = int'(seq_done_simd);
    place = -1;
    for (int p = 0; p < open_q[s].size(); p++)
      if (place < 0 && stop_wave(open_q[s][p]) == int'(seq_done_wave))
        place = p;
    if (place < 0) begin
      fail($sformatf("done of SIMD %0d wave %0d, which has no wave open", s, seq_done_wave));
      return;
    end
    if (place > 0)
      fail($sformatf("done of SIMD %0d wave %0d before wave %0d, out of stop order", s, seq_done_wave,
                     stop_wave(open_q[s][0])));
    k = open_q[s][place];
    if (stop_dropped(k) != 0)
      fail($sformatf("done of SIMD %0d wave %0d, which waits for a beat until the reset (%s)", s, seq_done_wave,
                     stop_name(k)));
    open_q[s].delete(place);
    state[k] = DONE;
    done_cycle[k] = cycle;
    dones++;
    if (seq_done_error)
      error_dones++;
    last_progress = cycle;

    if (beat_head < taken_end[k])
      fail($sformatf("done of SIMD %0d wave %0d before its scalar beats were taken (%s)", s, seq_done_wave,
                     stop_name(k)));
    if (int'(seq_done_error) != wanted_error(k))
      fail($sformatf("done of SIMD %0d wave %0d with error %0d, expected %0d (%s%s)", s, seq_done_wave,
                     seq_done_error, wanted_error(k), stop_name(k), race_note(k)));
    if (stop_race(k) != 0 ? race_saved[k] : stop_disabled(k) == 0)
      check_slot(k);

    // Done cycle against the run with clean flags
    if (done_ref != "" && ref_cycle[k] != cycle)
      fail($sformatf("done of SIMD %0d wave %0d at cycle %0d, %s with clean flags (%s)", s, seq_done_wave, cycle,
                     ref_cycle[k] < 0 ? "none" : $sformatf("at cycle %0d", ref_cycle[k]), stop_name(k)));
  endtask

  // ==========================================================================
  // Register files
  // ==========================================================================
  typedef struct {
    longint       due;
    logic [511:0] data;
  } answer_t;

  answer_t rf_q [4][$];
  longint  rf_last_due [4] = '{default: 0};

  function automatic logic [511:0] register_half(int k, int index, int half);
    logic [511:0] value;
    for (int lane = 0; lane < 16; lane++)
      value[32*lane +: 32] = lane_value(stop_seed(k), field(k, 8), field(k, 9), field(k, 10), index,
                                        16 * half + lane);
    return value;
  endfunction

  function automatic logic [511:0] take_request(int s);
    int k;
    int index;
    int half;
    k     = slot_stop[s * 16 + int'(rf_req_wave[s])];
    index = int'(rf_req_index[s]);
    half  = int'(rf_req_half[s]);
    if (k < 0 || state[k] != ACKED || !claim_enabled(k)) begin
      fail($sformatf("rf%0d request for wave %0d, which has no enabled wave open", s, rf_req_wave[s]));
      return {16{random_word()}};
    end
    if (2 * index + half != next_read[k])
      fail($sformatf("rf%0d request r%0d half %0d, expected r%0d half %0d (%s)", s, index, half,
                     next_read[k] / 2, next_read[k] % 2, stop_name(k)));
    else if (half == 0)
      next_read[k] = 2 * index + 1;
    else
      next_read[k] = 2 * first_live(k, index + 1);
    last_progress = cycle;
    return register_half(k, index, half);
  endfunction

  task automatic register_step();
    answer_t answer;
    for (int s = 0; s < 4; s++) begin
      if (rf_req_valid[s]) begin
        answer.data = take_request(s);
        answer.due  = cycle + random_below(8);
        if (answer.due <= rf_last_due[s])
          answer.due = rf_last_due[s] + 1;
        rf_last_due[s] = answer.due;
        rf_q[s].push_back(answer);
      end
      if (rf_q[s].size() > 0 && rf_q[s][0].due == cycle) begin
        answer = rf_q[s].pop_front();
        rf_rd_valid[s] <= 1'b1;
        rf_rd_data[s]  <= answer.data;
      end else begin
        rf_rd_valid[s] <= 1'b0;
        rf_rd_data[s]  <= {16{random_word()}};
      end
    end
  endtask

  // ==========================================================================
  // AXI4 read slave: mask fills
  // ==========================================================================
  logic   fill_active = 1'b0;
  int     fill_index;
  int     fill_beat;
  longint fill_due;

  task automatic read_step();
    longint unsigned offset;
    if (axr_rvalid && axr_rready) begin
      fill_beat++;
      if (fill_beat == 2)
        fill_active = 1'b0;
    end
    if (axr_arvalid && axr_arready) begin
      offset = longint'(axr_araddr) - (longint'(MASK_BASE) << 8);
      if (axr_arid != 4'd0 || axr_arlen != 8'd1 || axr_arsize != 3'd4 || axr_arburst != 2'b01
          || axr_arcache != 4'b0011 || axr_arprot != 3'b000)
        fail($sformatf("AR at %010h with id %0d len %0d size %0d burst %0d cache %b prot %b", axr_araddr,
                       axr_arid, axr_arlen, axr_arsize, axr_arburst, axr_arcache, axr_arprot));
      if (offset[4:0] != 5'd0 || offset >= 256 * 32)
        fail($sformatf("AR at %010h is not a mask of the table at %010h", axr_araddr,
                       longint'(MASK_BASE) << 8));
      if (fill_active)
        fail("a second mask fill requested while one is outstanding");
      fill_active = 1'b1;
      fill_index  = int'(offset >> 5) % 256;
      fill_beat   = 0;
      fill_due    = cycle + 1 + random_below(4);
      last_progress = cycle;
    end
    axr_arready <= 1'b1;
    if (!axr_rvalid || axr_rready) begin
      if (fill_active && fill_beat < 2 && cycle >= fill_due) begin
        axr_rvalid <= 1'b1;
        axr_rdata  <= mask_line[fill_index][128 * fill_beat +: 128];
        axr_rlast  <= fill_beat == 1;
        axr_rresp  <= 2'b00;
      end else begin
        axr_rvalid <= 1'b0;
        axr_rdata  <= {4{random_word()}};
        axr_rlast  <= 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // AXI4 write slave
  // ==========================================================================
  typedef struct {
    logic [39:0] address;
    int          beats;
    longint      due;
  } burst_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  strobe;
    logic         last;
  } beat_t;

  burst_t aw_q [$];
  beat_t  w_q  [$];
  burst_t b_q  [$];
  int     paired_beats = 0;
  int     bursts = 0;
  int     w_beats = 0;

  logic         aw_wait = 1'b0;
  logic [51:0]  aw_held;
  logic         w_wait  = 1'b0;
  logic [576:0] w_held;

  function automatic void store_line(logic [39:0] address, beat_t beat);
    longint unsigned line_address;
    int              k;
    int              line;
    line_address = longint'(address) >> 6;
    k = stop_at(address);
    if (k < 0 || state[k] != ACKED) begin
      fail($sformatf("W beat at %010h outside the slot of every open wave", address));
      return;
    end
    line = int'((address - slot_base(k)) >> 6);
    if (!claim_enabled(k)) begin
      fail($sformatf("W beat at %010h in the slot of disabled SIMD %0d wave %0d", address, stop_simd(k),
                     stop_wave(k)));
      return;
    end
    if (line >= image_lines(k)) begin
      fail($sformatf("W beat at %010h past the %0d lines of SIMD %0d wave %0d (%s)", address, image_lines(k),
                     stop_simd(k), stop_wave(k), stop_name(k)));
      return;
    end
    if (mem_data.exists(line_address))
      fail($sformatf("line %010h written twice", address));
    mem_data[line_address]     = beat.data;
    mem_strobe[line_address]   = beat.strobe;
    mem_answered[line_address] = 1'b0;
  endfunction

  function automatic void pair_beats();
    burst_t burst;
    beat_t  beat;
    while (aw_q.size() > 0 && w_q.size() > 0) begin
      burst = aw_q[0];
      beat  = w_q.pop_front();
      if (beat.last != (paired_beats == burst.beats - 1))
        fail($sformatf("WLAST %0d on beat %0d of the %0d-beat burst at %010h", beat.last, paired_beats,
                       burst.beats, burst.address));
      store_line(burst.address + 40'(64 * paired_beats), beat);
      paired_beats++;
      if (paired_beats == burst.beats) begin
        void'(aw_q.pop_front());
        paired_beats = 0;
        burst.due = cycle + 1 + random_below(b_delay_max + 1);
        b_q.push_back(burst);
      end
    end
  endfunction

  task automatic write_step();
    burst_t      burst;
    beat_t       beat;
    logic [51:0] aw_now;
    aw_now = {axw_awaddr, axw_awlen, axw_awid};
    if (aw_wait && (!axw_awvalid || aw_now != aw_held))
      fail("AW payload changed or AWVALID dropped before AWREADY");
    aw_wait = axw_awvalid && !axw_awready;
    aw_held = aw_now;
    if (w_wait && (!axw_wvalid || {axw_wdata, axw_wstrb, axw_wlast} != w_held))
      fail("W payload changed or WVALID dropped before WREADY");
    w_wait = axw_wvalid && !axw_wready;
    w_held = {axw_wdata, axw_wstrb, axw_wlast};

    // Address and data
    if (axw_awvalid && axw_awready) begin
      if (axw_awid != 4'd0 || axw_awsize != 3'd6 || axw_awburst != 2'b01 || axw_awcache != 4'b0011
          || axw_awprot != 3'b000 || axw_awlen > 8'd15 || axw_awaddr[5:0] != 6'd0)
        fail($sformatf("AW at %010h with id %0d len %0d size %0d burst %0d cache %b prot %b", axw_awaddr,
                       axw_awid, axw_awlen, axw_awsize, axw_awburst, axw_awcache, axw_awprot));
      if (int'(axw_awaddr[9:0]) + 64 * (int'(axw_awlen) + 1) > 1024)
        fail($sformatf("AW at %010h with %0d beats crosses a 1 KB boundary", axw_awaddr, axw_awlen + 1));
      burst.address = axw_awaddr;
      burst.beats   = int'(axw_awlen) + 1;
      burst.due     = 0;
      aw_q.push_back(burst);
      bursts++;
      last_progress = cycle;
    end
    if (axw_wvalid && axw_wready) begin
      beat.data   = axw_wdata;
      beat.strobe = axw_wstrb;
      beat.last   = axw_wlast;
      w_q.push_back(beat);
      w_beats++;
      last_progress = cycle;
    end
    pair_beats();

    // Responses in burst order
    if (axw_bvalid && axw_bready) begin
      burst = b_q.pop_front();
      for (int b = 0; b < burst.beats; b++)
        mem_answered[(longint'(burst.address) >> 6) + b] = 1'b1;
      last_progress = cycle;
    end
    if (!axw_bvalid || axw_bready) begin
      if (b_q.size() > 0 && cycle >= b_q[0].due) begin
        axw_bvalid <= 1'b1;
        axw_bresp  <= chance(exokay_pct) ? 2'b01 : 2'b00;
      end else begin
        axw_bvalid <= 1'b0;
        axw_bresp  <= 2'(random_below(4));
      end
    end
    axw_awready <= chance(aw_ready_pct);
    axw_wready  <= chance(w_ready_pct);
  endtask

  // ==========================================================================
  // Ordered monitors
  // ==========================================================================
  always @(posedge clk) begin : monitors
    if (rst_n && !shifting) begin
      cycle++;
      stop_step();
      done_step();
      beat_step();
      register_step();
      read_step();
      write_step();
    end
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================
  // Forwarded flits are taken by a process of their own at the ring clock's
  // edge, so that the task never samples an output at the edge that
  // launches it, which simulators order differently
  int unsigned ring_out_count = 0;
  logic        ring_last_write;
  logic [5:0]  ring_last_node;
  logic [3:0]  ring_last_addr;
  logic [31:0] ring_last_data;

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      ring_out_count  <= ring_out_count + 1;
      ring_last_write <= ring_out_write;
      ring_last_node  <= ring_out_node;
      ring_last_addr  <= ring_out_addr;
      ring_last_data  <= ring_out_data;
    end
  end

  task automatic ring_access(input logic write, input logic [3:0] addr, input logic [31:0] data,
                             output logic [31:0] value);
    int unsigned start_count;
    int          edges;
    @(posedge ring_clk);
    start_count = ring_out_count;
    ring_in_valid <= 1'b1;
    ring_in_write <= write;
    ring_in_node  <= RING_ID;
    ring_in_addr  <= addr;
    ring_in_data  <= data;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    edges = 0;
    while (ring_out_count == start_count && edges < 6) begin
      @(negedge ring_clk);
      edges++;
    end
    if (ring_out_count == start_count || ring_last_write != write || ring_last_node != RING_ID || ring_last_addr != addr)
      fail($sformatf("ring flit to register %0d not forwarded", addr));
    value = ring_last_data;
  endtask

  task automatic ring_write(logic [3:0] addr, logic [31:0] data);
    logic [31:0] value;
    ring_access(1'b1, addr, data, value);
  endtask

  task automatic read_status(output logic [31:0] value);
    ring_access(1'b0, R_STATUS, 32'h0, value);
  endtask

  task automatic wait_applied();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[8] && polls < 60);
    if (status[8])
      fail("STATUS.cfg_pending still 1 after 60 reads");
  endtask

  task automatic configure(logic [4:0] enable);
    ring_write(R_SAVE_BASE, {8'h0, SAVE_BASE});
    ring_write(R_MASK_BASE, MASK_BASE);
    ring_write(R_ENABLE, {27'h0, enable});
    wait_applied();
  endtask

  // ==========================================================================
  // Resets and scan shift
  // ==========================================================================
  logic run_reset   = 1'b0;
  int   reset_edges = 0;
  int   saved_base  = 0;
  int   error_base  = 0;

  // Every output idle from 8 cycles into rst_n
  always @(posedge clk) begin : reset_outputs
    logic active;
    if (run_reset && !rst_n) begin
      reset_edges++;
      active = seq_stop_ack || seq_sgpr_ready || seq_done_valid || seq_stop_ready != 4'b0 || axw_awvalid
               || axw_wvalid || axw_bready || axr_arvalid || axr_rready;
      for (int s = 0; s < 4; s++)
        active = active || rf_req_valid[s];
      if (reset_edges > RESET_DELAY && active)
        fail($sformatf("an output is active %0d cycles into rst_n", reset_edges));
    end else begin
      reset_edges = 0;
    end
  end

  // The sequencer, the register files and the fabric share rst_n, so every
  // transfer in flight is dropped with the block's waves
  function automatic void drop_waves(int part);
    for (int k = 0; k < stop_count; k++) begin
      if (state[k] == ACKED) begin
        if (stop_dropped(k) == 0)
          fail($sformatf("SIMD %0d wave %0d still open at rst_n (%s)", stop_simd(k), stop_wave(k), stop_name(k)));
        state[k] = DROPPED;
      end else if (stop_part(k) == part && state[k] <= PRESENTED) begin
        state[k] = WITHDRAWN;
      end
    end
    for (int s = 0; s < 4; s++) begin
      open_q[s].delete();
      rf_q[s].delete();
      rf_last_due[s] = cycle;
      rf_rd_valid[s] = 1'b0;
    end
    next_stop      = part_end[part];
    presented      = -1;
    seq_stop_valid = 1'b0;
    seq_sgpr_valid = 1'b0;
    beat_head      = part_beat_start[part + 1];
    ack_last       = 1'b0;
    aw_q.delete();
    w_q.delete();
    b_q.delete();
    paired_beats = 0;
    aw_wait      = 1'b0;
    w_wait       = 1'b0;
    fill_active  = 1'b0;
    axw_awready  = 1'b0;
    axw_wready   = 1'b0;
    axw_bvalid   = 1'b0;
    axr_arready  = 1'b0;
    axr_rvalid   = 1'b0;
  endfunction

  task automatic core_reset(int part, logic with_ring);
    @(posedge clk);
    #(CLK_PERIOD * 0.3);
    rst_n      = 1'b0;
    ring_rst_n = !with_ring;
    run_reset  = 1'b1;
    shifting   = 1'b0;
    drop_waves(part);
    $display("framing_tb: rst_n%s low after part %0d, at cycle %0d", with_ring ? " and ring_rst_n" : "", part,
             cycle);
    fork
      begin
        repeat (6) @(posedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES + 8) @(posedge clk);
        #(CLK_PERIOD * 0.3);
        rst_n = 1'b1;
      end
    join
    run_reset = 1'b0;
    last_progress = cycle;
  endtask

  // Shift mode: both clocks at 200 MHz, every clock gate open and the reset
  // synchronizers bypassed, with rst_n held high as in a scan load. The
  // sequencer and the fabric hold their valids low, and their data and the
  // scan inputs toggle.
  task automatic scan_shift();
    @(negedge clk);
    shifting       = 1'b1;
    seq_stop_valid = 1'b0;
    seq_sgpr_valid = 1'b0;
    axw_awready    = 1'b0;
    axw_wready     = 1'b0;
    axw_bvalid     = 1'b0;
    axr_arready    = 1'b0;
    axr_rvalid     = 1'b0;
    for (int s = 0; s < 4; s++)
      rf_rd_valid[s] = 1'b0;
    test_mode = 1'b1;
    @(negedge clk);
    scan_en     = 1'b1;
    slow_clocks = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(negedge clk);
      scan_in       = 23'(random_word());
      seq_sgpr_data = {16{random_word()}};
      seq_sgpr_last = random_below(2) == 1;
      axr_rdata     = {4{random_word()}};
      for (int s = 0; s < 4; s++)
        rf_rd_data[s] = {16{random_word()}};
    end
    scan_en = 1'b0;
    @(negedge clk);
    test_mode   = 1'b0;
    slow_clocks = 1'b0;
    scan_in     = '0;
    repeat (4) @(posedge clk);
  endtask

  // ==========================================================================
  // Ends of the parts
  // ==========================================================================
  // ENABLE is written once every stop of the part is acknowledged, and with
  // no wave open where the part holds no beats
  task automatic switch_enable(int part);
    int held;
    int open_waves;
    held = 0;
    for (int k = 0; k < stop_count; k++)
      if (stop_part(k) == part)
        held += stop_held(k);
    if (held == 0)
      wait (dones == part_dones[part]);
    else
      wait (acks == part_acks[part]);
    ring_write(R_ENABLE, {27'h0, part_enable(part + 1)});
    wait_applied();
    open_waves = 0;
    for (int k = 0; k < stop_count; k++) begin
      if (stop_held(k) != 0 && stop_part(k) == part && stop_sgprs(k) > 0 && state[k] != ACKED)
        fail($sformatf("SIMD %0d wave %0d done before its beats were sent (%s)", stop_simd(k), stop_wave(k),
                       stop_name(k)));
      if (state[k] == ACKED)
        open_waves++;
    end
    $display("framing_tb: ENABLE %b applied after %0d stops, at cycle %0d, %0d waves open", part_enable(part + 1),
             part_end[part], cycle, open_waves);
    released = part + 1;
  endtask

  // Beats of the part that the block must have taken before a reset: all
  // that its waves take by count, or all sent where a wave is short
  function automatic void check_part_beats(int part);
    int wanted;
    wanted = taken_end[part_end[part] - 1];
    if (wanted > part_beat_end[part])
      wanted = part_beat_end[part];
    if (beat_head < wanted)
      fail($sformatf("%0d scalar beats taken before the reset, expected %0d", beat_head, wanted));
    $display("framing_tb: %0d of %0d scalar beats of part %0d taken before the reset", beat_head
             - part_beat_start[part], part_beat_end[part] - part_beat_start[part], part);
  endfunction

  // rst_n alone once every wave of the part is done, the beats still one
  // place late
  task automatic reset_after(int part);
    wait (dones == part_dones[part]);
    repeat (SETTLE) @(posedge clk);
    check_part_beats(part);
    core_reset(part, 1'b0);
  endtask

  // The part ends with a wave short of a beat, which holds its SIMD, so the
  // SIMD's next stop is never presented. Then a scan shift, and both resets,
  // since the shift loads the flip-flops of both domains.
  task automatic shift_after_hang(int part);
    logic [31:0] status;
    logic [3:0]  busy;
    wait (dones >= part_dones[part] && acks >= part_acks[part]);
    repeat (HANG_CYCLES) @(posedge clk);
    busy = '0;
    for (int k = 0; k < stop_count; k++)
      if (state[k] == ACKED)
        busy[stop_simd(k)] = 1'b1;
    check_part_beats(part);
    read_status(status);
    if (status[3:0] != busy || status[8])
      fail($sformatf("STATUS %08h while the block waits, expected busy %b", status, busy));
    if (status[4] != (error_dones > 0) || int'(status[31:16]) != dones % 65536)
      fail($sformatf("STATUS %08h while the block waits, expected wave_error %0d and saved %0d", status,
                     error_dones > 0, dones));
    scan_shift();
    $display("framing_tb: %0d scan shift cycles after part %0d", SHIFT_CYCLES, part);
    core_reset(part, 1'b1);
    saved_base = part_dones[part];
    error_base = part_end[part];
    configure(part_enable(part + 1));
  endtask

  // ==========================================================================
  // Writes of ENABLE against a presented stop
  // ==========================================================================
  // The write is driven at the ring_clk edge after the one waited for, and
  // the stop is presented at the first falling clk edge at least its offset
  // in cycles after that edge. An acknowledge before that edge must see the
  // old ENABLE, and one after STATUS has shown cfg_pending 0 the new one.
  task automatic race_trial(int k);
    realtime driven;
    wait (dones == k);
    repeat (RACE_GAP) @(posedge clk);
    @(posedge ring_clk);
    driven = $realtime + RING_PERIOD;
    race_written[k] = driven;
    fork
      begin
        ring_write(R_ENABLE, {27'h0, race_after(k)});
        wait_applied();
        race_applied[k] = $realtime;
      end
      begin
        do
          @(negedge clk);
        while ($realtime < driven + (race_offset(k) - 1) * CLK_PERIOD);
        #(CLK_PERIOD / 4);
        stop_limit = k + 1;
      end
    join
    wait (state[k] == DONE);
    judge_race(k);
  endtask

  function automatic real cycles_from(realtime start, realtime moment);
    return (moment - start) / CLK_PERIOD;
  endfunction

  function automatic void judge_race(int k);
    logic  old_on;
    logic  new_on;
    string allowed;
    old_on  = enables(race_before(k), stop_simd(k));
    new_on  = enables(race_after(k), stop_simd(k));
    allowed = "either";
    if (acked_at[k] < race_written[k]) begin
      allowed = "old only";
      if (race_saved[k] != old_on)
        fail($sformatf("SIMD %0d wave %0d acknowledged before the write of ENABLE %b, but %s (%s)", stop_simd(k),
                       stop_wave(k), race_after(k), race_outcome(k), stop_name(k)));
    end
    if (acked_at[k] > race_applied[k]) begin
      allowed = "new only";
      if (race_saved[k] != new_on)
        fail($sformatf("SIMD %0d wave %0d acknowledged after ENABLE %b was applied, but %s (%s)", stop_simd(k),
                       stop_wave(k), race_after(k), race_outcome(k), stop_name(k)));
    end
    $display("framing_tb: SIMD %0d wave %0d, ENABLE %b to %b at offset %0d: %s; %s, %s ENABLE, %s", stop_simd(k),
             stop_wave(k), race_before(k), race_after(k), race_offset(k),
             $sformatf("presented at %0.1f, acknowledged at %0.1f, applied by %0.1f cycles",
                       cycles_from(race_written[k], shown_at[k]), cycles_from(race_written[k], acked_at[k]),
                       cycles_from(race_written[k], race_applied[k])),
             allowed, race_saved[k] == new_on ? "new" : "old", race_outcome(k));
  endfunction

  // ==========================================================================
  // Done cycles of the run with clean flags
  // ==========================================================================
  task automatic read_done_cycles();
    logic [35:0] line [MAX_STOPS + 1];
    for (int k = 0; k <= MAX_STOPS; k++)
      line[k] = '1;
    require_file(done_ref);
    $readmemh(done_ref, line);
    if (line[stop_count - 1] == '1 || line[stop_count] != '1)
      $fatal(1, "framing_tb: %s does not hold one done cycle for each of %0d stops", done_ref, stop_count);
    for (int k = 0; k < stop_count; k++)
      ref_cycle[k] = line[k] == 36'hffff_ffff ? -1 : longint'(line[k]);
  endtask

  function automatic void write_done_cycles();
    int handle;
    handle = $fopen(done_out, "w");
    if (handle == 0) begin
      fail($sformatf("cannot write %s", done_out));
      return;
    end
    $fdisplay(handle, "// done cycles of run %s with %s flags, %0d stops", test_name, clean_flags ? "clean" : "sent",
              stop_count);
    for (int k = 0; k < stop_count; k++)
      $fdisplay(handle, "%08h", done_cycle[k] < 0 ? 32'hffff_ffff : 32'(done_cycle[k]));
    $fclose(handle);
  endfunction

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  always @(posedge clk) begin : watchdog
    if (cycle > MAX_CYCLES || (stops_open && cycle > last_progress + IDLE_LIMIT)) begin
      fail($sformatf("watchdog: no progress at cycle %0d, stop %0d of %0d next, beat %0d of %0d next, %0d done",
                     cycle, next_stop, stop_count, beat_head, beat_count, dones));
      for (int s = 0; s < 4; s++)
        if (open_q[s].size() > 0)
          $display("framing_tb: SIMD %0d waits for the done of wave %0d (%s)", s, stop_wave(open_q[s][0]),
                   stop_name(open_q[s][0]));
      $display("BENCH FAIL");
      $error("framing_tb: %0d checks failed", failures);
      $finish;
    end
  end

  // ==========================================================================
  // Scan outputs
  // ==========================================================================
  // Checked only under +rtl_scan_out, since a netlist with stitched chains
  // drives scan_out from its flip-flops. One mismatch is reported.
  logic   scan_check  = 1'b0;
  logic   scan_failed = 1'b0;
  longint scan_edges  = 0;

  always @(posedge clk) begin : scan_outputs
    if (scan_check) begin
      scan_edges++;
      if (scan_out !== '0 && !scan_failed) begin
        scan_failed = 1'b1;
        fail($sformatf("scan_out is %b at %0.3f ns, the RTL drives every bit low", scan_out, $realtime));
      end
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    logic [31:0] status;
    int          expected_errors;
    int          status_errors;
    string       flags;

    for (int s = 0; s < 4; s++) begin
      rf_rd_valid[s] = 1'b0;
      rf_rd_data[s]  = '0;
    end
    for (int k = 0; k < MAX_STOPS; k++) begin
      state[k]      = WAITING;
      done_cycle[k] = -1;
      ref_cycle[k]  = -1;
      race_saved[k] = 1'b0;
    end

    // Run selection
    if (!$value$plusargs("test=%s", test_name))
      $fatal(1, "framing_tb: no +test= given");
    if (!$value$plusargs("data=%s", data_folder))
      $fatal(1, "framing_tb: no +data= given");
    if ($value$plusargs("flags=%s", flags)) begin
      if (flags != "clean")
        $fatal(1, "framing_tb: +flags=%s, only +flags=clean is known", flags);
      clean_flags = 1'b1;
    end
    void'($value$plusargs("done_out=%s", done_out));
    void'($value$plusargs("done_ref=%s", done_ref));
    scan_check = $test$plusargs("rtl_scan_out");
    aw_ready_pct = 100;
    w_ready_pct  = 100;
    b_delay_max  = 2;
    exokay_pct   = 0;
    case (test_name)
      "directed": ;
      "stalled": begin
        aw_ready_pct = 35;
        w_ready_pct  = 55;
        b_delay_max  = 40;
        exokay_pct   = 25;
        random_state = 64'h0d1b_5a17_c0de_0001;
      end
      "random": begin
        aw_ready_pct = 70;
        w_ready_pct  = 80;
        b_delay_max  = 12;
        exokay_pct   = 10;
        random_state = 64'h7a3c_19e5_0b4d_2f61;
      end
      "enable": begin
        aw_ready_pct = 60;
        w_ready_pct  = 75;
        b_delay_max  = 8;
        exokay_pct   = 10;
        random_state = 64'h3e9d_41c7_a5b2_0e83;
      end
      "extra": begin
        aw_ready_pct = 80;
        w_ready_pct  = 85;
        b_delay_max  = 6;
        exokay_pct   = 10;
        random_state = 64'h51c8_0f2e_9b73_a4d6;
      end
      "enable_open": begin
        aw_ready_pct = 50;
        w_ready_pct  = 65;
        b_delay_max  = 16;
        exokay_pct   = 15;
        random_state = 64'hc2a7_6d19_3e05_f8b1;
      end
      "reset": begin
        aw_ready_pct = 70;
        w_ready_pct  = 80;
        b_delay_max  = 10;
        exokay_pct   = 10;
        random_state = 64'h8f36_d2c4_17ab_5e09;
      end
      "enable_race": begin
        aw_ready_pct = 70;
        w_ready_pct  = 80;
        b_delay_max  = 8;
        exokay_pct   = 10;
        random_state = 64'h6b1e_93d0_c47a_2f58;
      end
      default: $fatal(1, "framing_tb: unknown run +test=%s", test_name);
    endcase
    load_case();
    if (done_ref != "")
      read_done_cycles();

    // Resets of both domains
    repeat (6) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RESET_CYCLES + 8) @(posedge clk);
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    configure(part_enable(0));

    // Parts, each ended by its event, or one write of ENABLE a stop
    stops_open = 1'b1;
    if (test_name == "enable_race") begin
      for (int k = 0; k < stop_count; k++)
        race_trial(k);
    end else begin
      for (int part = 0; part < part_count; part++) begin
        stop_limit = part_end[part];
        last_progress = cycle;
        if (part < part_count - 1)
          case (part_event(part))
            RESET:       reset_after(part);
            SHIFT_RESET: shift_after_hang(part);
            default:     switch_enable(part);
          endcase
      end
    end
    wait (dones == part_dones[part_count - 1]);
    repeat (SETTLE) @(posedge clk);

    // Final state
    if (beat_head != beat_count)
      fail($sformatf("%0d of %0d scalar beats taken at the end", beat_head, beat_count));
    if (aw_q.size() > 0 || w_q.size() > 0 || b_q.size() > 0)
      fail($sformatf("%0d AW, %0d W and %0d B left at the end", aw_q.size(), w_q.size(), b_q.size()));
    expected_errors = 0;
    status_errors   = 0;
    for (int k = 0; k < stop_count; k++) begin
      expected_errors += wanted_error(k);
      if (k >= error_base)
        status_errors += wanted_error(k);
      if (done_cycle[k] < 0 && ref_cycle[k] >= 0)
        fail($sformatf("no done of SIMD %0d wave %0d, at cycle %0d with clean flags (%s)", stop_simd(k),
                       stop_wave(k), ref_cycle[k], stop_name(k)));
    end
    if (error_dones != expected_errors)
      fail($sformatf("%0d done reports with an error, expected %0d", error_dones, expected_errors));

    // STATUS counts from the last ring reset
    read_status(status);
    if (status[3:0] != 4'b0 || status[8])
      fail($sformatf("STATUS %08h busy or pending at the end", status));
    if (status[4] != (status_errors > 0) || status[5])
      fail($sformatf("STATUS error bits %b%b, expected 0%b", status[5], status[4], status_errors > 0));
    if (int'(status[31:16]) != part_dones[part_count - 1] - saved_base)
      fail($sformatf("STATUS.saved is %0d, expected %0d", status[31:16], part_dones[part_count - 1] - saved_base));

    $display("framing_tb: %0d done reports, %0d with an error, %0d bursts, %0d W beats, %0d cycles", dones,
             error_dones, bursts, w_beats, cycle);
    if (done_out != "")
      write_done_cycles();
    if (scan_check && !scan_failed)
      $display("framing_tb: scan_out low in every clk cycle, %0d edges", scan_edges);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("framing_tb: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
