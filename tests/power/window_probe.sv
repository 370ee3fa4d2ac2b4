`timescale 1ns/1ps

module window_probe;

  bergamot_mde_tb bench ();

  // beats as the ports take them
  wire sample_beat = bench.dut.s_axis_tvalid === 1'b1 && bench.dut.s_axis_tready === 1'b1 && bench.dut.s_axis_tuser === 1'b0;
  wire descriptor_beat = bench.dut.s_axis_tvalid === 1'b1 && bench.dut.s_axis_tready === 1'b1 && bench.dut.s_axis_tuser === 1'b1;
  wire result_beat = bench.dut.m_axis_tvalid === 1'b1 && bench.dut.m_axis_tready === 1'b1;

  realtime first_descriptor = -1.0;
  realtime first_sample = -1.0;
  realtime last_sample = -1.0;
  realtime first_result = -1.0;
  realtime last_result = -1.0;
  realtime first_edge = -1.0;
  longint samples = 0;
  longint descriptors = 0;
  longint results = 0;
  longint edges = 0;

  always @(posedge bench.clk) begin
    edges++;
    if (first_edge < 0.0)
      first_edge = $realtime;
    if (descriptor_beat) begin
      descriptors++;
      if (first_descriptor < 0.0)
        first_descriptor = $realtime;
    end
    if (sample_beat) begin
      samples++;
      last_sample = $realtime;
      if (first_sample < 0.0)
        first_sample = $realtime;
    end
    if (result_beat) begin
      results++;
      last_result = $realtime;
      if (first_result < 0.0)
        first_result = $realtime;
    end
  end

  // optional trace of the core for the register hold shares
  string trace;
  initial
    if ($value$plusargs("trace=%s", trace)) begin
      $dumpfile(trace);
      $dumpvars(0, bench.dut);
    end

  final begin
    $display("WINDOW period_ns %0.3f", bench.period_ns);
    $display("WINDOW first_edge_ns %0.3f", first_edge);
    $display("WINDOW clk_edges %0d", edges);
    $display("WINDOW descriptor_beats %0d", descriptors);
    $display("WINDOW sample_beats %0d", samples);
    $display("WINDOW result_beats %0d", results);
    $display("WINDOW first_descriptor_ns %0.3f", first_descriptor);
    $display("WINDOW first_sample_ns %0.3f", first_sample);
    $display("WINDOW last_sample_ns %0.3f", last_sample);
    $display("WINDOW first_result_ns %0.3f", first_result);
    $display("WINDOW last_result_ns %0.3f", last_result);
    $display("WINDOW end_ns %0.3f", $realtime);
  end

endmodule
