`timescale 1ns/1ps

module back_phase_tb;
  import mde_pkg::*;

  localparam int MAX_SETS = 1024;
  localparam int TIMED_SETS = 40;
  localparam int LATENCY_LIMIT = 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pil_valid = 1'b0;
  sym_tag_t     pil_tag = '0;
  logic [1:0]   pil_j = 2'd0;
  logic [127:0] pil_x = '0;
  logic         cf_valid;
  logic         cf_ready = 1'b0;
  sym_tag_t     cf_tag;
  logic [127:0] cf_coef;
  logic [63:0]  cf_angle;

  mde_phase dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .pil_valid (pil_valid),
    .pil_tag   (pil_tag),
    .pil_j     (pil_j),
    .pil_x     (pil_x),
    .cf_valid  (cf_valid),
    .cf_ready  (cf_ready),
    .cf_tag    (cf_tag),
    .cf_coef   (cf_coef),
    .cf_angle  (cf_angle)
  );

  always #6 clk = !clk;

  logic [127:0] pilots [4*MAX_SETS];
  logic [31:0]  meta [MAX_SETS];
  logic [207:0] expected [MAX_SETS];
  logic [31:0]  count_word [1];
  int           sets;

  initial begin
    $readmemh("phase_pilots.hex", pilots);
    $readmemh("phase_meta.hex", meta);
    $readmemh("phase_expected.hex", expected);
    $readmemh("phase_count.hex", count_word);
    sets = int'(count_word[0]);
    if (sets < 1 || sets > MAX_SETS)
      $fatal(1, "back_phase: bad set count %0d", sets);
  end

  int cycle = 0;
  int sent = 0;
  int transfer = 0;
  int wait_cycles = 0;
  int taken = 0;
  int popped = 0;
  int errors = 0;
  int fourth_cycle = 0;
  int latency = 0;
  int latency_max = 0;
  bit waiting_latency = 1'b0;
  bit started = 1'b0;

  // a set may begin once the previous one has been taken by the engine
  always @(posedge clk)
    if (dut.start)
      taken <= taken + 1;

  // pilots
  always @(posedge clk) begin
    cycle <= cycle + 1;
    pil_valid <= 1'b0;
    if (rst_n && sent < sets) begin
      if (transfer == 0 && !started) begin
        if (taken == sent && (sent >= TIMED_SETS || popped == sent)) begin
          started <= 1'b1;
          wait_cycles <= sent < TIMED_SETS ? 70 : int'(meta[sent][31:20]);
        end
      end else if (wait_cycles > 0) begin
        wait_cycles <= wait_cycles - 1;
      end else begin
        pil_valid <= 1'b1;
        pil_j <= 2'(transfer);
        pil_x <= pilots[4*sent + transfer];
        pil_tag <= meta[sent][13:0];
        wait_cycles <= int'(meta[sent][19:14]);
        if (transfer == 3) begin
          transfer <= 0;
          sent <= sent + 1;
          started <= 1'b0;
          fourth_cycle <= cycle;
          waiting_latency <= sent < TIMED_SETS;
        end else begin
          transfer <= transfer + 1;
        end
      end
    end
  end

  // no control output unknown once a reset edge has passed
  always @(posedge clk)
    if (cycle > 1 && $isunknown(cf_valid)) begin
      $error("back_phase: cf_valid unknown");
      errors <= errors + 1;
    end

  // coefficient sets: always taken while timed, then at random
  always @(posedge clk) begin
    cf_ready <= popped < TIMED_SETS ? 1'b1 : ($urandom_range(0, 99) < 30);
    if (waiting_latency && cf_valid) begin
      latency = cycle - fourth_cycle - 1;
      if (latency > latency_max)
        latency_max <= latency;
      if (latency > LATENCY_LIMIT) begin
        $error("back_phase: set %0d ready %0d cycles after its fourth pilot", popped, latency);
        errors <= errors + 1;
      end
      waiting_latency <= 1'b0;
    end
    if (cf_valid && cf_ready) begin
      if ({cf_tag, cf_angle, cf_coef} !== expected[popped][205:0]) begin
        $error("back_phase: set %0d got tag %h angle %h coef %h, expected tag %h angle %h coef %h", popped,
               cf_tag, cf_angle, cf_coef, expected[popped][205:192], expected[popped][191:128], expected[popped][127:0]);
        errors <= errors + 1;
      end
      popped <= popped + 1;
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    while (popped < sets && cycle < 400 * sets)
      @(posedge clk);
    repeat (2) @(posedge clk);
    if (popped != sets)
      $fatal(1, "back_phase: FAIL, %0d of %0d sets after %0d cycles", popped, sets, cycle);
    if (errors != 0)
      $fatal(1, "back_phase: FAIL, %0d errors", errors);
    $display("back_phase: PASS, %0d sets, coefficient latency at most %0d cycles", sets, latency_max);
    $finish;
  end

endmodule
