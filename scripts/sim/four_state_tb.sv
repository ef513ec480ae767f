`timescale 1ns/10ps
module four_state_tb;
  import rre_pkg::*;

  // The top logic takes the reset three cycles after the port and the lanes four, and a
  // register takes it on the next edge. Outputs are checked from edges 4 and 5.
  parameter int TOP_RESET_DELAY = 3;
  parameter int LANE_RESET_DELAY = 4;
  parameter int RESET_CYCLES = 16;
  parameter int AFTER_CYCLES = 64;
  parameter real PERIOD_NS = 0.909;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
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

  rre_top dut (.*);

  // tlast and tuser are left out, because they are read only with tvalid and come from the
  // merge buffer, which is not reset.
  localparam int CONTROLS = 15;
  string control_names [CONTROLS] = '{
    "req_ready", "evt_ready", "rdc_ready", "prq_valid", "cst_valid", "rbd0_tvalid", "rbd1_tvalid",
    "ch0_credit", "ch1_credit", "ch2_credit", "ch3_credit", "ch4_credit", "ch5_credit", "ch6_credit", "ch7_credit"};
  logic [CONTROLS-1:0] control;
  logic [7:0] credit;

  assign credit = {ch7_credit, ch6_credit, ch5_credit, ch4_credit, ch3_credit, ch2_credit, ch1_credit, ch0_credit};
  assign control = {credit, rbd1_tvalid, rbd0_tvalid, cst_valid, prq_valid, rdc_ready, evt_ready, req_ready};

  // control and status outputs of each lane netlist
  localparam int STATUS = 14;
  string status_names [STATUS] = '{
    "release_valid", "drain_last", "drain_valid", "drain_request", "beat_credit",
    "bist_fail[0]", "bist_fail[1]", "bist_fail[2]", "bist_fail[3]", "bist_fail[4]", "bist_fail[5]",
    "bist_pass", "bist_done", "bist_busy"};
  logic [STATUS-1:0] lane_status [8];

  if (LANES > 0) begin : lane0
    assign lane_status[0] = {
      dut.\lanes[0].lane .bist_busy,
      dut.\lanes[0].lane .bist_done,
      dut.\lanes[0].lane .bist_pass,
      dut.\lanes[0].lane .bist_fail,
      dut.\lanes[0].lane .beat_credit,
      dut.\lanes[0].lane .drain_request,
      dut.\lanes[0].lane .drain_valid,
      dut.\lanes[0].lane .drain_last,
      dut.\lanes[0].lane .release_valid};
  end
  if (LANES > 1) begin : lane1
    assign lane_status[1] = {
      dut.\lanes[1].lane .bist_busy,
      dut.\lanes[1].lane .bist_done,
      dut.\lanes[1].lane .bist_pass,
      dut.\lanes[1].lane .bist_fail,
      dut.\lanes[1].lane .beat_credit,
      dut.\lanes[1].lane .drain_request,
      dut.\lanes[1].lane .drain_valid,
      dut.\lanes[1].lane .drain_last,
      dut.\lanes[1].lane .release_valid};
  end
  if (LANES > 2) begin : lane2
    assign lane_status[2] = {
      dut.\lanes[2].lane .bist_busy,
      dut.\lanes[2].lane .bist_done,
      dut.\lanes[2].lane .bist_pass,
      dut.\lanes[2].lane .bist_fail,
      dut.\lanes[2].lane .beat_credit,
      dut.\lanes[2].lane .drain_request,
      dut.\lanes[2].lane .drain_valid,
      dut.\lanes[2].lane .drain_last,
      dut.\lanes[2].lane .release_valid};
  end
  if (LANES > 3) begin : lane3
    assign lane_status[3] = {
      dut.\lanes[3].lane .bist_busy,
      dut.\lanes[3].lane .bist_done,
      dut.\lanes[3].lane .bist_pass,
      dut.\lanes[3].lane .bist_fail,
      dut.\lanes[3].lane .beat_credit,
      dut.\lanes[3].lane .drain_request,
      dut.\lanes[3].lane .drain_valid,
      dut.\lanes[3].lane .drain_last,
      dut.\lanes[3].lane .release_valid};
  end
  if (LANES > 4) begin : lane4
    assign lane_status[4] = {
      dut.\lanes[4].lane .bist_busy,
      dut.\lanes[4].lane .bist_done,
      dut.\lanes[4].lane .bist_pass,
      dut.\lanes[4].lane .bist_fail,
      dut.\lanes[4].lane .beat_credit,
      dut.\lanes[4].lane .drain_request,
      dut.\lanes[4].lane .drain_valid,
      dut.\lanes[4].lane .drain_last,
      dut.\lanes[4].lane .release_valid};
  end
  if (LANES > 5) begin : lane5
    assign lane_status[5] = {
      dut.\lanes[5].lane .bist_busy,
      dut.\lanes[5].lane .bist_done,
      dut.\lanes[5].lane .bist_pass,
      dut.\lanes[5].lane .bist_fail,
      dut.\lanes[5].lane .beat_credit,
      dut.\lanes[5].lane .drain_request,
      dut.\lanes[5].lane .drain_valid,
      dut.\lanes[5].lane .drain_last,
      dut.\lanes[5].lane .release_valid};
  end
  if (LANES > 6) begin : lane6
    assign lane_status[6] = {
      dut.\lanes[6].lane .bist_busy,
      dut.\lanes[6].lane .bist_done,
      dut.\lanes[6].lane .bist_pass,
      dut.\lanes[6].lane .bist_fail,
      dut.\lanes[6].lane .beat_credit,
      dut.\lanes[6].lane .drain_request,
      dut.\lanes[6].lane .drain_valid,
      dut.\lanes[6].lane .drain_last,
      dut.\lanes[6].lane .release_valid};
  end
  if (LANES > 7) begin : lane7
    assign lane_status[7] = {
      dut.\lanes[7].lane .bist_busy,
      dut.\lanes[7].lane .bist_done,
      dut.\lanes[7].lane .bist_pass,
      dut.\lanes[7].lane .bist_fail,
      dut.\lanes[7].lane .beat_credit,
      dut.\lanes[7].lane .drain_request,
      dut.\lanes[7].lane .drain_valid,
      dut.\lanes[7].lane .drain_last,
      dut.\lanes[7].lane .release_valid};
  end

  int edge_count;
  int errors;
  int top_known;
  int lanes_known;
  int credits [8];
  bit skip_reset;

  function automatic string unknown_controls();
    string text;
    text = "";
    for (int i = 0; i < CONTROLS; i++)
      if ($isunknown(control[i]))
        text = {text, " ", control_names[i]};
    return text;
  endfunction

  function automatic string unknown_status(input int l);
    string text;
    text = "";
    for (int i = 0; i < STATUS; i++)
      if ($isunknown(lane_status[l][i]))
        text = {text, " ", $sformatf("lanes[%0d].", l), status_names[i]};
    return text;
  endfunction

  function automatic string edge_text(input int value);
    if (value < 0)
      return "no edge";
    return $sformatf("edge %0d", value);
  endfunction

  function automatic string verdict();
    if (errors == 0)
      return "PASS";
    return "FAIL";
  endfunction

  function automatic bit lanes_unknown();
    for (int l = 0; l < LANES; l++)
      if ($isunknown(lane_status[l]))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 10)
      $display("four_state_tb: edge %0d: %s", edge_count, text);
  endfunction

  // Nothing may be unknown once the reset has acted, nothing is offered or granted while
  // the engine is in reset, and no scan output moves in mission mode.
  task automatic check_outputs(bit in_reset);
    // the scan port gates hold every chain end at 0 in mission mode, from the first edge
    if (scan_en === 1'b0 && scan_out !== '0)
      fail($sformatf("scan_out %h with scan_en low", scan_out));
    if (edge_count >= TOP_RESET_DELAY + 1 && $isunknown(control))
      fail({"unknown:", unknown_controls()});
    if (edge_count >= LANE_RESET_DELAY + 1)
      for (int l = 0; l < LANES; l++)
        if ($isunknown(lane_status[l]))
          fail({"unknown:", unknown_status(l)});
    if (in_reset && edge_count >= TOP_RESET_DELAY + 1 && (credit !== '0 || control[4:0] !== '0 || rbd0_tvalid !== 1'b0 || rbd1_tvalid !== 1'b0))
      fail($sformatf("in reset: credits %b, ready %b, valid %b, tvalid %b", credit, control[2:0], control[4:3],
                     {rbd1_tvalid, rbd0_tvalid}));
  endtask

  task automatic step();
    @(posedge clk);
    edge_count++;
    @(negedge clk);
    if (top_known < 0 && !$isunknown(control))
      top_known = edge_count;
    if (lanes_known < 0 && !lanes_unknown())
      lanes_known = edge_count;
  endtask

  task automatic read_register(input logic [7:0] address);
    int wait_cycles;
    bit accepted;
    req_valid = 1'b1;
    req_data = {REQ_REGREAD, address, 54'd0};
    wait_cycles = 0;
    do begin
      accepted = req_ready === 1'b1;
      step();
      check_outputs(1'b0);
      wait_cycles++;
    end while (!accepted && wait_cycles < 64);
    req_valid = 1'b0;
    req_data = '0;
    wait_cycles = 0;
    while (cst_valid !== 1'b1 && wait_cycles < 64) begin
      step();
      check_outputs(1'b0);
      wait_cycles++;
    end
    if (cst_valid !== 1'b1)
      fail($sformatf("no record for the read of register %02h", address));
    else if (cst_data !== {CST_REGISTER, 5'd0, address, 16'h0000})
      fail($sformatf("register %02h reads %h after reset", address, cst_data));
    step();
    check_outputs(1'b0);
  endtask

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
    end
  end

  // credit pulses after reset
  always @(posedge clk)
    if (rst_n === 1'b1)
      for (int k = 0; k < 8; k++)
        credits[k] += credit[k] === 1'b1;

  // inputs idle, every flop unknown, then reset
  initial begin
    skip_reset = $test$plusargs("skip_reset");
    errors = 0;
    edge_count = 0;
    top_known = -1;
    lanes_known = -1;
    rst_n = skip_reset;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    {req_valid, req_data, evt_valid, evt_data, rdc_valid, rdc_data} = '0;
    {prq_ready, cst_ready, rbd0_tready, rbd1_tready} = '1;
    {ch0_valid, ch1_valid, ch2_valid, ch3_valid, ch4_valid, ch5_valid, ch6_valid, ch7_valid} = '0;
    {ch0_data, ch1_data, ch2_data, ch3_data, ch4_data, ch5_data, ch6_data, ch7_data} = '0;
    {ch0_tag, ch1_tag, ch2_tag, ch3_tag, ch4_tag, ch5_tag, ch6_tag, ch7_tag} = '0;
    foreach (credits[k])
      credits[k] = 0;

    while (edge_count < RESET_CYCLES) begin
      step();
      check_outputs(!skip_reset);
    end
    rst_n = 1'b1;

    // idle after reset
    repeat (AFTER_CYCLES) begin
      step();
      check_outputs(1'b0);
    end
    if (control[2:0] !== 3'b111)
      fail($sformatf("%0d cycles after reset req/evt/rdc ready are %b", AFTER_CYCLES, control[0 +: 3]));
    foreach (credits[k])
      if (credits[k] != CHANNEL_CREDITS)
        fail($sformatf("channel %0d got %0d credits after reset, not %0d", k, credits[k], CHANNEL_CREDITS));

    // status of every lane through the request and status ports
    if ($isunknown({req_ready, cst_valid}))
      fail("register reads skipped, the request and status ports are unknown");
    else
      for (int l = 0; l < LANES; l++) begin
        read_register(REG_BIST_STATUS + l);
        read_register(REG_DROP_COUNT + l);
      end

    $display("four_state_tb: %s, %0d errors, top outputs known from %s, lane outputs from %s, checked to edge %0d",
             verdict(), errors, edge_text(top_known), edge_text(lanes_known), edge_count);
    $finish;
  end

endmodule
