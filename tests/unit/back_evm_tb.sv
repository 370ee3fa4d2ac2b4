`timescale 1ns/1ps

module back_evm_tb;
  import mde_pkg::*;

  localparam int MAX_FRAMES = 64;
  localparam int MAX_ITEMS = 32768;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  ctx_t [1:0]  ctx_table = '0;

  logic        rt_valid = 1'b0;
  logic        rt_ready;
  logic [1:0]  rt_kind = '0;
  sym_tag_t    rt_tag = '0;
  logic [5:0]  rt_d = '0;
  logic [1:0]  rt_stream = '0;
  logic        rt_singular = 1'b0;
  logic [63:0] rt_data = '0;

  logic        ev_valid;
  logic        ev_ready = 1'b0;
  logic [1:0]  ev_kind;
  sym_tag_t    ev_tag;
  logic [5:0]  ev_d;
  logic [1:0]  ev_stream;
  logic        ev_singular;
  logic        ev_total;
  logic [63:0] ev_data;

  mde_evm dut (.*);

  always #6 clk = !clk;

  logic [127:0] frames [MAX_FRAMES];
  logic [89:0]  rotated [MAX_ITEMS];
  logic [89:0]  measured [MAX_ITEMS];
  logic [31:0]  count_word [1];
  int           frame_count;
  int           in_total = 0;
  int           out_total = 0;
  int           in_first [MAX_FRAMES + 1];
  int           out_first [MAX_FRAMES + 1];

  initial begin
    $readmemh("frame_frames.hex", frames);
    $readmemh("frame_rotated.hex", rotated);
    $readmemh("frame_measured.hex", measured);
    $readmemh("frame_count.hex", count_word);
    frame_count = int'(count_word[0]);
    if (frame_count < 1 || frame_count > MAX_FRAMES)
      $fatal(1, "back_evm: bad frame count %0d", frame_count);
    for (int f = 0; f < frame_count; f++) begin
      in_first[f] = in_total;
      out_first[f] = out_total;
      in_total += int'(frames[f][95:80]);
      out_total += int'(frames[f][79:64]);
    end
    in_first[frame_count] = in_total;
    out_first[frame_count] = out_total;
  end

  int cycle = 0;
  int offered = 0;
  int frame = 0;
  int received = 0;
  int errors = 0;

  // a frame starts, and takes its context entry, once the frame two before it has left
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rt_valid && rt_ready)
      rt_valid <= 1'b0;
    if (rst_n && (!rt_valid || rt_ready) && offered < in_total && $urandom_range(0, 99) < 85) begin
      if (offered == in_first[frame]) begin
        if (frame < 2 || received >= out_first[frame - 1]) begin
          ctx_table[frames[frame][45]] <= frames[frame][44:0];
          frame <= frame + 1;
        end
      end else begin
        rt_valid <= 1'b1;
        rt_kind <= rotated[offered][89:88];
        rt_tag <= rotated[offered][87:74];
        rt_d <= rotated[offered][73:68];
        rt_stream <= rotated[offered][67:66];
        rt_singular <= rotated[offered][65];
        rt_data <= rotated[offered][63:0];
        offered <= offered + 1;
      end
    end
  end

  // no control output unknown once a reset edge has passed
  always @(posedge clk)
    if (cycle > 1 && $isunknown({rt_ready, ev_valid})) begin
      $error("back_evm: control output unknown: rt_ready %b ev_valid %b", rt_ready, ev_valid);
      errors <= errors + 1;
    end

  function automatic bit item_matches(logic [89:0] want, logic [1:0] kind, sym_tag_t tag, logic [5:0] d, logic [1:0] stream,
                                      logic singular, logic total, logic [63:0] data);
    if (kind !== want[89:88] || tag !== want[87:74])
      return 1'b0;
    case (kind)
      REC_POINT: return d === want[73:68] && stream === want[67:66] && singular === want[65] && data[31:0] === want[31:0];
      REC_PHASE: return data === want[63:0];
      REC_EVM:   return d === want[73:68] && stream === want[67:66] && total === want[64] && data[31:0] === want[31:0];
      default:   return data[5:0] === want[5:0];
    endcase
  endfunction

  always @(posedge clk) begin
    ev_ready <= $urandom_range(0, 99) < 75;
    if (ev_valid && ev_ready) begin
      if (received >= out_total || !item_matches(measured[received], ev_kind, ev_tag, ev_d, ev_stream, ev_singular, ev_total, ev_data)) begin
        $error("back_evm: item %0d got kind %0d tag %h d %0d stream %0d singular %0d total %0d data %h, expected %h",
               received, ev_kind, ev_tag, ev_d, ev_stream, ev_singular, ev_total, ev_data, measured[received]);
        errors <= errors + 1;
      end
      received <= received + 1;
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    while (received < out_total && cycle < 20 * out_total + 1000)
      @(posedge clk);
    repeat (20) @(posedge clk);
    if (received != out_total)
      $fatal(1, "back_evm: FAIL, %0d of %0d items", received, out_total);
    if (errors != 0)
      $fatal(1, "back_evm: FAIL, %0d errors", errors);
    $display("back_evm: PASS, %0d frames, %0d items in, %0d items out", frame_count, in_total, out_total);
    $finish;
  end

endmodule
