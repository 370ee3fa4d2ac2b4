module mde_phase
  import mde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pil_valid,
  input  sym_tag_t     pil_tag,
  input  logic [1:0]   pil_j,
  input  logic [127:0] pil_x,

  output logic         cf_valid,
  input  logic         cf_ready,
  output sym_tag_t     cf_tag,
  output logic [127:0] cf_coef,
  output logic [63:0]  cf_angle
);

  localparam int STREAMS = 4;
  localparam int ITERATIONS = 12;
  localparam logic [15:0] UNITY = 16'd16384;

  // pilot sums, the fourth pilot subtracted
  logic [STREAMS-1:0][17:0] sum_re;
  logic [STREAMS-1:0][17:0] sum_im;
  logic                     sums_full;
  sym_tag_t                 sums_tag;
  logic                     sum_clk;

  mde_clock_gate u_sum_gate (
    .clk     (clk),
    .en      (pil_valid),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk)
    for (int s = 0; s < STREAMS; s++) begin
      if (pil_j == 2'd0) begin
        sum_re[s] <= 18'(signed'(pil_x[32*s +: 16]));
        sum_im[s] <= 18'(signed'(pil_x[32*s+16 +: 16]));
      end else if (pil_j == 2'd3) begin
        sum_re[s] <= sum_re[s] - 18'(signed'(pil_x[32*s +: 16]));
        sum_im[s] <= sum_im[s] - 18'(signed'(pil_x[32*s+16 +: 16]));
      end else begin
        sum_re[s] <= sum_re[s] + 18'(signed'(pil_x[32*s +: 16]));
        sum_im[s] <= sum_im[s] + 18'(signed'(pil_x[32*s+16 +: 16]));
      end
    end

  always_ff @(posedge sum_clk)
    if (pil_j == 2'd3)
      sums_tag <= pil_tag;

  // engine start: a free output entry and an idle engine. A set must not begin
  // before the one ahead of it has started. The array sends a symbol's pilots
  // only after the previous symbol's bundles, so at most one set waits for the
  // rotator then and each set starts in the cycle after its fourth pilot.
  logic       busy;
  logic       start;
  logic [1:0] count;

  assign start = sums_full && !busy && count != 2'd2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      sums_full <= 1'b0;
    else if (pil_valid && pil_j == 2'd3)
      sums_full <= 1'b1;
    else if (start)
      sums_full <= 1'b0;

  // working set in sign and magnitude
  logic [STREAMS-1:0][17:0] abs_re;
  logic [STREAMS-1:0][17:0] abs_im;
  logic [STREAMS-1:0]       negative_re;
  logic [STREAMS-1:0]       negative_im;
  logic [STREAMS-1:0]       zero_im;
  logic [STREAMS-1:0]       zero;
  logic                     start_clk;

  mde_clock_gate u_start_gate (
    .clk     (clk),
    .en      (start),
    .scan_en (scan_en),
    .gclk    (start_clk)
  );

  always_ff @(posedge start_clk)
    for (int s = 0; s < STREAMS; s++) begin
      abs_re[s] <= sum_re[s][17] ? -sum_re[s] : sum_re[s];
      abs_im[s] <= sum_im[s][17] ? -sum_im[s] : sum_im[s];
      negative_re[s] <= sum_re[s][17];
      negative_im[s] <= sum_im[s][17];
      zero_im[s] <= sum_im[s] == 18'd0;
      zero[s] <= sum_re[s] == 18'd0 && sum_im[s] == 18'd0;
    end

  // micro-rotation sequence: twelve per stream, streams in order
  logic       cordic_run;
  logic [3:0] iteration;
  logic [1:0] cordic_stream;
  logic       cordic_done;
  logic       result_valid;
  logic [1:0] result_stream;

  assign cordic_done = cordic_run && iteration == 4'(ITERATIONS - 1);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cordic_run <= 1'b0;
      iteration <= 4'd0;
      cordic_stream <= 2'd0;
      result_valid <= 1'b0;
      result_stream <= 2'd0;
    end else begin
      result_valid <= cordic_done;
      if (cordic_done)
        result_stream <= cordic_stream;
      if (start) begin
        cordic_run <= 1'b1;
        iteration <= 4'd0;
        cordic_stream <= 2'd0;
      end else if (cordic_run) begin
        if (cordic_done) begin
          iteration <= 4'd0;
          cordic_stream <= cordic_stream + 2'd1;
          if (cordic_stream == 2'(STREAMS - 1))
            cordic_run <= 1'b0;
        end else begin
          iteration <= iteration + 4'd1;
        end
      end
    end

  logic [21:0] magnitude;
  logic [17:0] angle;

  mde_phase_cordic u_cordic (
    .clk         (clk),
    .scan_en     (scan_en),
    .load        (cordic_run && iteration == 4'd0),
    .step        (cordic_run),
    .abs_re      (abs_re[cordic_stream]),
    .abs_im      (abs_im[cordic_stream]),
    .negative_re (negative_re[cordic_stream]),
    .negative_im (negative_im[cordic_stream]),
    .zero_im     (zero_im[cordic_stream]),
    .magnitude   (magnitude),
    .angle       (angle)
  );

  // division of each part by |p|, one stream behind the rotations
  logic        divide_done;
  logic [1:0]  divide_stream;
  logic [15:0] quotient_re;
  logic [15:0] quotient_im;

  mde_phase_divider u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (result_valid),
    .magnitude (magnitude),
    .abs_re    (abs_re[result_stream]),
    .abs_im    (abs_im[result_stream]),
    .negate_re (negative_re[result_stream]),
    .negate_im (!negative_im[result_stream]),
    .done      (divide_done),
    .coef_re   (quotient_re),
    .coef_im   (quotient_im)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy <= 1'b0;
      divide_stream <= 2'd0;
    end else begin
      if (start)
        busy <= 1'b1;
      else if (divide_done && divide_stream == 2'(STREAMS - 1))
        busy <= 1'b0;
      if (divide_done)
        divide_stream <= divide_stream + 2'd1;
    end

  // two coefficient sets, filled in place
  logic [1:0][127:0] entry_coef;
  logic [1:0][63:0]  entry_angle;
  sym_tag_t [1:0]    entry_tag;
  logic              write_pointer;
  logic              read_pointer;
  logic [17:0]       angle_rounded;

  assign angle_rounded = angle + 18'd2;

  always_ff @(posedge start_clk)
    entry_tag[write_pointer] <= sums_tag;

  logic angle_clk;
  logic coef_clk;

  mde_clock_gate u_angle_gate (
    .clk     (clk),
    .en      (result_valid),
    .scan_en (scan_en),
    .gclk    (angle_clk)
  );

  mde_clock_gate u_coef_gate (
    .clk     (clk),
    .en      (divide_done),
    .scan_en (scan_en),
    .gclk    (coef_clk)
  );

  // constant part-selects, so that every front end reads the same writes
  always_ff @(posedge angle_clk)
    for (int entry = 0; entry < 2; entry++)
      for (int stream = 0; stream < STREAMS; stream++)
        if (write_pointer == 1'(entry) && result_stream == 2'(stream))
          entry_angle[entry][16*stream +: 16] <= zero[stream] ? 16'd0 : angle_rounded[17:2];

  always_ff @(posedge coef_clk)
    for (int entry = 0; entry < 2; entry++)
      for (int stream = 0; stream < STREAMS; stream++)
        if (write_pointer == 1'(entry) && divide_stream == 2'(stream))
          entry_coef[entry][32*stream +: 32] <= zero[stream] ? {16'd0, UNITY} : {quotient_im, quotient_re};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (divide_done && divide_stream == 2'(STREAMS - 1))
        write_pointer <= !write_pointer;
      if (cf_valid && cf_ready)
        read_pointer <= !read_pointer;
      case ({divide_done && divide_stream == 2'(STREAMS - 1), cf_valid && cf_ready})
        2'b10:   count <= count + 2'd1;
        2'b01:   count <= count - 2'd1;
        default: count <= count;
      endcase
    end

  assign cf_valid = count != 2'd0;
  assign cf_tag = entry_tag[read_pointer];
  assign cf_coef = entry_coef[read_pointer];
  assign cf_angle = entry_angle[read_pointer];

endmodule
