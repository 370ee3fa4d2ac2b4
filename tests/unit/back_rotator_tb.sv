`timescale 1ns/1ps

module back_rotator_tb;
  import mde_pkg::*;

  localparam int MAX_FRAMES = 64;
  localparam int MAX_BUNDLES = 8192;
  localparam int MAX_SETS = 256;
  localparam int MAX_ITEMS = 32768;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;

  logic         bd_valid = 1'b0;
  logic         bd_ready;
  logic [1:0]   bd_kind = '0;
  sym_tag_t     bd_tag = '0;
  logic [5:0]   bd_d = '0;
  logic         bd_singular = 1'b0;
  logic [127:0] bd_x = '0;
  logic [5:0]   bd_singular_count = '0;

  logic         cf_valid;
  logic         cf_ready;
  sym_tag_t     cf_tag;
  logic [127:0] cf_coef;
  logic [63:0]  cf_angle;

  logic         rt_valid;
  logic         rt_ready = 1'b0;
  logic [1:0]   rt_kind;
  sym_tag_t     rt_tag;
  logic [5:0]   rt_d;
  logic [1:0]   rt_stream;
  logic         rt_singular;
  logic [63:0]  rt_data;

  mde_rotator dut (.*);

  always #6 clk = !clk;

  logic [127:0] frames [MAX_FRAMES];
  logic [156:0] bundles [MAX_BUNDLES];
  logic [205:0] sets [MAX_SETS];
  logic [89:0]  rotated [MAX_ITEMS];
  logic [31:0]  count_word [1];
  int           frame_count;
  int           bundle_total = 0;
  int           set_total = 0;
  int           item_total = 0;
  int           bundle_frame [MAX_BUNDLES];
  int           set_frame [MAX_SETS];
  bit           left_over [MAX_SETS];
  int           sets_before [MAX_FRAMES + 1];

  initial begin
    $readmemh("frame_frames.hex", frames);
    $readmemh("frame_bundles.hex", bundles);
    $readmemh("frame_sets.hex", sets);
    $readmemh("frame_rotated.hex", rotated);
    $readmemh("frame_count.hex", count_word);
    frame_count = int'(count_word[0]);
    if (frame_count < 1 || frame_count > MAX_FRAMES)
      $fatal(1, "back_rotator: bad frame count %0d", frame_count);
    for (int f = 0; f < frame_count; f++) begin
      sets_before[f] = set_total;
      for (int k = 0; k < int'(frames[f][127:112]); k++)
        bundle_frame[bundle_total + k] = f;
      for (int k = 0; k < int'(frames[f][111:96]); k++) begin
        set_frame[set_total + k] = f;
        left_over[set_total + k] = k >= (int'(frames[f][127:112]) - 1) / 49;
      end
      bundle_total += int'(frames[f][127:112]);
      set_total += int'(frames[f][111:96]);
      item_total += int'(frames[f][95:80]);
    end
    sets_before[frame_count] = set_total;
  end

  int cycle = 0;
  int offered = 0;
  int ends_out = 0;
  int pushed = 0;
  int push_wait = 0;
  int received = 0;
  int errors = 0;

  // coefficient queue of two entries, as the phase unit keeps it
  logic [205:0] queue [2];
  int           queue_size = 0;

  assign cf_valid = queue_size != 0;
  assign cf_tag = queue[0][205:192];
  assign cf_angle = queue[0][191:128];
  assign cf_coef = queue[0][127:0];

  // sets of a frame start only after the end of the frame two before it has left
  // (its context is free); a left-over set of an odd frame comes only after its own
  // frame end has left
  always @(posedge clk) begin
    int size;
    size = queue_size;
    if (cf_valid && cf_ready) begin
      queue[0] <= queue[1];
      size = size - 1;
    end
    if (push_wait > 0)
      push_wait <= push_wait - 1;
    else if (rst_n && pushed < set_total && size < 2 &&
             (set_frame[pushed] < 2 || ends_out >= set_frame[pushed] - 1) &&
             !(left_over[pushed] && set_frame[pushed] % 2 == 1 && ends_out <= set_frame[pushed])) begin
      if (size == 0)
        queue[0] <= sets[pushed];
      else
        queue[1] <= sets[pushed];
      size = size + 1;
      pushed <= pushed + 1;
      push_wait <= $urandom_range(0, 3) == 0 ? int'($urandom_range(0, 60)) : 0;
    end
    queue_size <= size;
  end

  // bundles; in even frames the frame end waits until every set of its frame has
  // been queued, in odd frames a set left over is dropped before the next points
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (bd_valid && bd_ready)
      bd_valid <= 1'b0;
    if (rst_n && (!bd_valid || bd_ready) && offered < bundle_total && $urandom_range(0, 99) < 80 &&
        (bundles[offered][156:155] != BUNDLE_FRAME_END || bundle_frame[offered] % 2 == 1 ||
         pushed >= sets_before[bundle_frame[offered] + 1])) begin
      bd_valid <= 1'b1;
      bd_kind <= bundles[offered][156:155];
      bd_tag <= bundles[offered][154:141];
      bd_d <= bundles[offered][140:135];
      bd_singular <= bundles[offered][134];
      bd_singular_count <= bundles[offered][133:128];
      bd_x <= bundles[offered][127:0];
      offered <= offered + 1;
    end
  end

  // no control output unknown once a reset edge has passed
  always @(posedge clk)
    if (cycle > 1 && $isunknown({bd_ready, cf_ready, rt_valid})) begin
      $error("back_rotator: control output unknown: bd_ready %b cf_ready %b rt_valid %b", bd_ready, cf_ready, rt_valid);
      errors <= errors + 1;
    end

  // sets dropped at a frame end and before points
  int dropped_at_end = 0;
  int dropped_at_points = 0;

  always @(posedge clk)
    if (dut.orphan) begin
      if (dut.held_kind == BUNDLE_FRAME_END)
        dropped_at_end <= dropped_at_end + 1;
      else
        dropped_at_points <= dropped_at_points + 1;
    end

  // items out, compared field by field where the kind defines them
  function automatic bit item_matches(logic [89:0] want, logic [1:0] kind, sym_tag_t tag, logic [5:0] d, logic [1:0] stream,
                                 logic singular, logic [63:0] data);
    if (kind !== want[89:88] || tag !== want[87:74])
      return 1'b0;
    case (kind)
      BUNDLE_POINTS:     return d === want[73:68] && stream === want[67:66] && singular === want[65] && data === want[63:0];
      BUNDLE_SYMBOL_END: return data === want[63:0];
      default:           return data[5:0] === want[5:0];
    endcase
  endfunction

  always @(posedge clk) begin
    rt_ready <= $urandom_range(0, 99) < 70;
    if (rt_valid && rt_ready) begin
      if (rt_kind == BUNDLE_FRAME_END)
        ends_out <= ends_out + 1;
      if (received >= item_total || !item_matches(rotated[received], rt_kind, rt_tag, rt_d, rt_stream, rt_singular, rt_data)) begin
        $error("back_rotator: item %0d got kind %0d tag %h d %0d stream %0d singular %0d data %h, expected %h",
               received, rt_kind, rt_tag, rt_d, rt_stream, rt_singular, rt_data, rotated[received]);
        errors <= errors + 1;
      end
      received <= received + 1;
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    while (received < item_total && cycle < 20 * item_total + 1000)
      @(posedge clk);
    repeat (20) @(posedge clk);
    if (received != item_total || pushed != set_total || queue_size != 0)
      $fatal(1, "back_rotator: FAIL, %0d of %0d items, %0d of %0d sets queued, %0d left in the queue", received, item_total,
             pushed, set_total, queue_size);
    if (errors != 0)
      $fatal(1, "back_rotator: FAIL, %0d errors", errors);
    $display("back_rotator: PASS, %0d frames, %0d bundles, %0d items, left-over sets dropped %0d at frame ends and %0d before points",
             frame_count, bundle_total, item_total, dropped_at_end, dropped_at_points);
    $finish;
  end

endmodule
