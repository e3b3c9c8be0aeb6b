// ============================================================================
// aligner_error_tb.sv: error flag of a spilled last line
// ============================================================================
`timescale 1ns/10ps

module aligner_error_tb;

  localparam real         CLK_PERIOD   = 0.9434;
  localparam int          RESET_CYCLES = 64;
  localparam int          TIMEOUT      = 4000;
  localparam logic [23:0] SAVE_BASE    = 24'h000040;

  // Wave A on SIMD 0 has a failed fill. Its 4 scalars and 269 record words
  // leave a last line of 13 words that spills past the slot line.
  localparam int          FAILED_SIMD  = 0;
  localparam int          FAILED_WAVE  = 5;
  localparam int          FAILED_S     = 4;

  // Wave B on SIMD 1 is clean and still streams when wave A ends
  localparam int          CLEAN_SIMD   = 1;
  localparam int          CLEAN_WAVE   = 2;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Packer
  // ==========================================================================
  logic         sl_valid [4];
  logic [511:0] sl_data  [4];
  logic [4:0]   sl_words [4];
  logic         sl_last  [4];
  logic         sl_error [4];
  wire          sl_ready [4];

  logic         hd_valid      = 1'b0;
  logic [1:0]   hd_simd       = '0;
  logic [3:0]   hd_wave       = '0;
  logic [7:0]   hd_sgpr_count = '0;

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
  wire  [39:0]  axw_awaddr;
  wire  [3:0]   axw_awlen;
  wire          axw_wvalid;
  wire  [511:0] axw_wdata;
  wire  [63:0]  axw_wstrb;
  wire          axw_wlast;
  logic         axw_bvalid = 1'b0;
  wire          axw_bready;
  wire  [3:0]   scan_out;

  initial begin
    for (int slice = 0; slice < 4; slice++) begin
      sl_valid[slice] = 1'b0;
      sl_data[slice]  = '0;
      sl_words[slice] = 5'd16;
      sl_last[slice]  = 1'b0;
      sl_error[slice] = 1'b0;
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
    .sl0_error     (sl_error[0]),
    .sl0_ready     (sl_ready[0]),
    .sl1_valid     (sl_valid[1]),
    .sl1_data      (sl_data[1]),
    .sl1_words     (sl_words[1]),
    .sl1_last      (sl_last[1]),
    .sl1_error     (sl_error[1]),
    .sl1_ready     (sl_ready[1]),
    .sl2_valid     (sl_valid[2]),
    .sl2_data      (sl_data[2]),
    .sl2_words     (sl_words[2]),
    .sl2_last      (sl_last[2]),
    .sl2_error     (sl_error[2]),
    .sl2_ready     (sl_ready[2]),
    .sl3_valid     (sl_valid[3]),
    .sl3_data      (sl_data[3]),
    .sl3_words     (sl_words[3]),
    .sl3_last      (sl_last[3]),
    .sl3_error     (sl_error[3]),
    .sl3_ready     (sl_ready[3]),
    .hd_valid      (hd_valid),
    .hd_simd       (hd_simd),
    .hd_wave       (hd_wave),
    .hd_mask_index (8'd7),
    .hd_sgpr_count (hd_sgpr_count),
    .hd_pc         (48'h0000_1234_5600),
    .hd_exec       (32'hffff_ffff),
    .hd_save_base  (SAVE_BASE),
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
    .axw_awready   (1'b1),
    .axw_awaddr    (axw_awaddr),
    .axw_awlen     (axw_awlen),
    .axw_wvalid    (axw_wvalid),
    .axw_wready    (1'b1),
    .axw_wdata     (axw_wdata),
    .axw_wstrb     (axw_wstrb),
    .axw_wlast     (axw_wlast),
    .axw_bvalid    (axw_bvalid),
    .axw_bready    (axw_bready),
    .axw_bresp     (2'b00)
  );

  // ==========================================================================
  // Write slave
  // ==========================================================================
  // Every burst gets OKAY once both its AW and its last W beat are taken, so
  // an error at done can only come from the lines
  int aw_taken;
  int last_taken;
  int b_taken;

  always @(posedge clk) begin
    if (axw_awvalid) begin
      aw_taken++;
    end
    if (axw_wvalid && axw_wlast) begin
      last_taken++;
    end
    if (axw_bvalid && axw_bready) begin
      b_taken++;
    end
  end

  always @(negedge clk) begin
    axw_bvalid = ((aw_taken < last_taken) ? aw_taken : last_taken) > b_taken;
  end

  // ==========================================================================
  // Slot words
  // ==========================================================================
  function automatic logic [31:0] record_header(int index, int kind, int payload);
    return 32'(index) | (32'(kind) << 8) | (32'(payload) << 10);
  endfunction

  // Failed fill: all 256 registers, 0 to 11 uniform and the rest zero
  function automatic void failed_records(ref logic [31:0] words [$]);
    words = {};
    for (int index = 0; index < 256; index++) begin
      if (index < 12) begin
        words.push_back(record_header(index, 1, 1));
        words.push_back(32'h4000_0000 + 32'(index));
      end else begin
        words.push_back(record_header(index, 0, 0));
      end
    end
    words.push_back((32'd256 << 16) | (32'd3 << 8));
  endfunction

  // Clean wave: every register sparse with lanes 0 and 31
  function automatic void clean_records(ref logic [31:0] words [$]);
    words = {};
    for (int index = 0; index < 256; index++) begin
      words.push_back(record_header(index, 2, 3));
      words.push_back(32'h8000_0001);
      words.push_back(32'h1000_0000 + 32'(index));
      words.push_back(32'h2000_0000 + 32'(index));
    end
    words.push_back((32'd256 << 16) | (32'd3 << 8));
  endfunction

  // ==========================================================================
  // Drivers
  // ==========================================================================
  // Inputs change on the falling edge. Ready is a register output, so its
  // value there decides the transfer at the next rising edge.
  task automatic send_lines(int slice, logic [31:0] words [$], bit failed);
    int lines = (words.size() + 15) / 16;

    @(negedge clk);
    for (int line = 0; line < lines; line++) begin
      sl_valid[slice] = 1'b1;
      sl_data[slice]  = '0;
      for (int word = 0; word < 16 && 16 * line + word < words.size(); word++) begin
        sl_data[slice][32*word +: 32] = words[16 * line + word];
      end
      sl_last[slice]  = (line == lines - 1);
      sl_words[slice] = sl_last[slice] ? 5'(words.size() - 16 * line) : 5'd16;
      sl_error[slice] = sl_last[slice] && failed;
      while (!sl_ready[slice]) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    sl_valid[slice] = 1'b0;
    sl_last[slice]  = 1'b0;
    sl_error[slice] = 1'b0;
  endtask

  task automatic send_descriptor(int simd, int wave, int sgpr_count);
    @(negedge clk);
    hd_valid      = 1'b1;
    hd_simd       = 2'(simd);
    hd_wave       = 4'(wave);
    hd_sgpr_count = 8'(sgpr_count);
    @(negedge clk);
    hd_valid = 1'b0;
    @(negedge clk);
  endtask

  task automatic send_scalars(int sgpr_count);
    int beats = (sgpr_count + 15) / 16;

    for (int beat = 0; beat < beats; beat++) begin
      sg_valid = 1'b1;
      sg_last  = (beat == beats - 1);
      for (int word = 0; word < 16; word++) begin
        sg_data[32*word +: 32] = (16 * beat + word < sgpr_count) ? 32'h5000_0000 + 32'(16 * beat + word) : 32'd0;
      end
      while (!sg_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    sg_valid = 1'b0;
    sg_last  = 1'b0;
  endtask

  // ==========================================================================
  // Done reports
  // ==========================================================================
  int  failures;
  int  reports;
  bit  failed_seen;
  bit  clean_seen;

  always @(posedge clk) begin
    if (rst_n && dn_valid) begin
      reports++;
      if (dn_simd == 2'(FAILED_SIMD) && dn_wave == 4'(FAILED_WAVE)) begin
        failed_seen = 1'b1;
        if (dn_error !== 1'b1) begin
          failures++;
          $display("aligner_error_tb: FAIL done of SIMD %0d wave %0d with error %b, expected 1 (failed fill)",
                   dn_simd, dn_wave, dn_error);
        end
      end else if (dn_simd == 2'(CLEAN_SIMD) && dn_wave == 4'(CLEAN_WAVE)) begin
        clean_seen = 1'b1;
        if (dn_error !== 1'b0) begin
          failures++;
          $display("aligner_error_tb: FAIL done of SIMD %0d wave %0d with error %b, expected 0",
                   dn_simd, dn_wave, dn_error);
        end
      end else begin
        failures++;
        $display("aligner_error_tb: FAIL done of SIMD %0d wave %0d, which was never stopped", dn_simd, dn_wave);
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] failed_words [$];
    logic [31:0] clean_words [$];
    int          cycles;

    failed_records(failed_words);
    clean_records(clean_words);

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // Both descriptors first, so that wave B is in its body when wave A ends
    send_descriptor(CLEAN_SIMD, CLEAN_WAVE, 0);
    send_descriptor(FAILED_SIMD, FAILED_WAVE, FAILED_S);
    send_scalars(FAILED_S);

    fork
      send_lines(CLEAN_SIMD, clean_words, 1'b0);
      send_lines(FAILED_SIMD, failed_words, 1'b1);
    join_none

    cycles = 0;
    while (!(failed_seen && clean_seen) && cycles < TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);

    if (!failed_seen || !clean_seen) begin
      failures++;
      $display("aligner_error_tb: FAIL no done report for %s within %0d cycles",
               !failed_seen ? "the failed wave" : "the clean wave", TIMEOUT);
    end
    $display("aligner_error_tb: %0d done reports, %0d bursts, %0d failures", reports, b_taken, failures);
    if (failures != 0) begin
      $error("aligner_error_tb: BENCH FAIL");
    end else begin
      $display("aligner_error_tb: BENCH PASS");
    end
    $finish;
  end

endmodule
