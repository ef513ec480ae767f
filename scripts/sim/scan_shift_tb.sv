`timescale 1ns/10ps
module scan_shift_tb;
  import rre_pkg::*;

  parameter bit LANE_ALONE = 1'b0;
  parameter int CHAINS = SCAN_CHAINS;
  parameter int CYCLES = 1200;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // top ports
  logic req_valid, req_ready, prq_valid, prq_ready, evt_valid, evt_ready, rdc_valid, rdc_ready, cst_valid, cst_ready;
  logic [63:0] req_data, prq_data;
  logic [15:0] evt_data, rdc_data;
  logic [31:0] cst_data;
  logic rbd0_tvalid, rbd0_tready, rbd0_tlast, rbd1_tvalid, rbd1_tready, rbd1_tlast;
  logic [127:0] rbd0_tdata, rbd1_tdata;
  logic [8:0] rbd0_tid, rbd1_tid;
  logic [0:0] rbd0_tuser, rbd1_tuser;
  logic ch0_valid, ch1_valid, ch2_valid, ch3_valid, ch4_valid, ch5_valid, ch6_valid, ch7_valid;
  logic [127:0] ch0_data, ch1_data, ch2_data, ch3_data, ch4_data, ch5_data, ch6_data, ch7_data;
  logic [15:0] ch0_tag, ch1_tag, ch2_tag, ch3_tag, ch4_tag, ch5_tag, ch6_tag, ch7_tag;
  logic ch0_credit, ch1_credit, ch2_credit, ch3_credit, ch4_credit, ch5_credit, ch6_credit, ch7_credit;

  // lane ports
  logic beat_valid, beat_credit, ctl_valid, drain_request, drain_grant, drain_valid, drain_last, drain_user;
  logic drain_credit, release_valid, bist_busy, bist_done, bist_pass;
  logic [127:0] beat_data, drain_data;
  logic [12:0] beat_tag;
  logic [1:0] ctl_op, ctl_ctx, drain_ctx, release_ctx, release_status;
  logic [63:0] ctl_data;
  logic [8:0] drain_tid, release_tid;
  logic [5:0] bist_fail;
  logic [7:0] drop_count;

  if (LANE_ALONE) begin : level
    rre_lane dut (.*);
  end else begin : level
    rre_top dut (.*);
  end

  // functional inputs idle, every chain in shift
  initial begin
    {req_valid, req_data, prq_ready, evt_valid, evt_data, rdc_valid, rdc_data, cst_ready} = '0;
    {rbd0_tready, rbd1_tready} = '0;
    {ch0_valid, ch1_valid, ch2_valid, ch3_valid, ch4_valid, ch5_valid, ch6_valid, ch7_valid} = '0;
    {ch0_data, ch1_data, ch2_data, ch3_data, ch4_data, ch5_data, ch6_data, ch7_data} = '0;
    {ch0_tag, ch1_tag, ch2_tag, ch3_tag, ch4_tag, ch5_tag, ch6_tag, ch7_tag} = '0;
    {beat_valid, beat_data, beat_tag, ctl_valid, ctl_op, ctl_ctx, ctl_data, drain_grant, drain_credit} = '0;
  end

  // Each line holds the bits applied before edge t and the outputs sampled after it.
  // Bits come from $random with a fixed seed, so a run repeats exactly.
  integer samples;
  integer seed;
  string path;

  initial begin
    if (!$value$plusargs("samples=%s", path))
      path = "scan_shift_samples.txt";
    samples = $fopen(path, "w");
    seed = 1;
    clk = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    for (int t = 1; t <= CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = 1'($random(seed) >> 15);
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      $fdisplay(samples, "%0d %b %b", t, scan_in, scan_out);
    end
    $fclose(samples);
    $display("scan_shift_tb: %0d cycles on %0d chains", CYCLES, CHAINS);
    $finish;
  end

endmodule
