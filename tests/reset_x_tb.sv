`timescale 1ns / 100fs

module reset_x_tb;

  localparam real CORE_PERIOD = 0.943;
  localparam real CTRL_PERIOD = 4.0;
  localparam int RESET_CTRL_CYCLES = 6;
  localparam int EFFECT_CYCLES = 4;
  localparam int SWEEP_CYCLES = 512;
  localparam int READY_LIMIT = 640;
  localparam int READ_DELAY_CYCLES = 8;
  localparam int ACK_LIMIT = 32;
  localparam int TAIL_CYCLES = 300;
  localparam real TIME_LIMIT = 5000.0;
  localparam int REPORT_LIMIT = 20;

  logic         clk_core = 1'b0;
  logic         clk_ctrl = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_ctrl_n = 1'b1;
  logic [511:0] hdr_in_tdata = '0;
  logic [47:0]  hdr_in_tuser = '0;
  logic         hdr_in_tvalid = 1'b0;
  logic         hdr_out_tready = 1'b1;
  logic         ctrl_req = 1'b0;
  logic         ctrl_write = 1'b0;
  logic [15:0]  ctrl_addr = '0;
  logic [31:0]  ctrl_wdata = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;

  wire          hdr_in_tready;
  wire  [511:0] hdr_out_tdata;
  wire  [63:0]  hdr_out_tuser;
  wire          hdr_out_tvalid;
  wire          ctrl_ack;
  wire  [31:0]  ctrl_rdata;
  wire  [15:0]  scan_out;

  mre_engine engine (
    .clk_core       (clk_core),
    .clk_ctrl       (clk_ctrl),
    .rst_core_n     (rst_core_n),
    .rst_ctrl_n     (rst_ctrl_n),
    .hdr_in_tdata   (hdr_in_tdata),
    .hdr_in_tuser   (hdr_in_tuser),
    .hdr_in_tvalid  (hdr_in_tvalid),
    .hdr_in_tready  (hdr_in_tready),
    .hdr_out_tdata  (hdr_out_tdata),
    .hdr_out_tuser  (hdr_out_tuser),
    .hdr_out_tvalid (hdr_out_tvalid),
    .hdr_out_tready (hdr_out_tready),
    .ctrl_req       (ctrl_req),
    .ctrl_write     (ctrl_write),
    .ctrl_addr      (ctrl_addr),
    .ctrl_wdata     (ctrl_wdata),
    .ctrl_ack       (ctrl_ack),
    .ctrl_rdata     (ctrl_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(CTRL_PERIOD / 2) clk_ctrl = ~clk_ctrl;

  // check state
  logic core_armed = 1'b0;
  logic ctrl_armed = 1'b0;
  logic core_released = 1'b0;
  logic reading = 1'b0;
  logic read_started = 1'b0;
  int   release_cycles = 0;
  int   core_samples = 0;
  int   ctrl_samples = 0;
  int   errors = 0;

  function automatic void report(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR %t %s", $realtime, message);
    end
  endfunction

  always @(posedge clk_core) begin
    if (core_released) begin
      release_cycles++;
    end
  end

  // core domain outputs
  always @(negedge clk_core) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown(hdr_in_tready)) begin
        report($sformatf("hdr_in_tready is %b", hdr_in_tready));
      end else if (hdr_in_tready && release_cycles < SWEEP_CYCLES) begin
        report("hdr_in_tready is high before the initialization sweep can have ended");
      end
      if ($isunknown(hdr_out_tvalid)) begin
        report($sformatf("hdr_out_tvalid is %b", hdr_out_tvalid));
      end else if (hdr_out_tvalid) begin
        report("hdr_out_tvalid is high although no header was sent");
      end
    end
    if (core_armed && ctrl_armed && $isunknown(scan_out)) begin
      report($sformatf("scan_out is %b", scan_out));
    end
  end

  // control domain outputs
  always @(negedge clk_ctrl) begin
    if (ctrl_armed) begin
      ctrl_samples++;
      if ($isunknown(ctrl_ack)) begin
        report($sformatf("ctrl_ack is %b", ctrl_ack));
      end else if (ctrl_ack && !reading) begin
        report("ctrl_ack is high with no request");
      end
      if ($isunknown(ctrl_rdata)) begin
        report($sformatf("ctrl_rdata is %h", ctrl_rdata));
      end else if (ctrl_rdata != 32'd0 && !read_started) begin
        report($sformatf("ctrl_rdata is %h after the control reset", ctrl_rdata));
      end
    end
  end

  // one read on the control port
  task automatic read_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    int cycles;

    @(negedge clk_ctrl);
    reading = 1'b1;
    read_started = 1'b1;
    ctrl_addr = address;
    ctrl_write = 1'b0;
    ctrl_req = 1'b1;

    cycles = 0;
    while (ctrl_ack !== 1'b1 && cycles < ACK_LIMIT) begin
      @(negedge clk_ctrl);
      cycles++;
    end
    if (ctrl_ack !== 1'b1) begin
      report($sformatf("no acknowledge for the read of %s", name));
    end else if (ctrl_rdata !== expected) begin
      report($sformatf("%s read as %h, expected %h", name, ctrl_rdata, expected));
    end
    ctrl_req = 1'b0;

    cycles = 0;
    while (ctrl_ack !== 1'b0 && cycles < ACK_LIMIT) begin
      @(negedge clk_ctrl);
      cycles++;
    end
    if (ctrl_ack !== 1'b0) begin
      report($sformatf("ctrl_ack stays high after the read of %s", name));
    end
    reading = 1'b0;
  endtask

  task automatic finish_run(input int ready_cycles);
    if (core_samples == 0 || ctrl_samples == 0) begin
      report("no output was sampled");
    end
    if (errors == 0) begin
      $display("PASS reset_x: outputs known from %0d cycles after each reset fell, ready %0d core cycles after release, %0d core and %0d control samples",
               EFFECT_CYCLES, ready_cycles, core_samples, ctrl_samples);
      $finish;
    end
    $display("FAIL reset_x: %0d errors", errors);
    $fatal(1);
  endtask

  // reset, initialization and a few reads
  initial begin
    int ready_cycles;

    $timeformat(-9, 3, " ns", 0);

    // Both resets start high so that the flops begin unknown and the fall is a real edge.
    repeat (2) @(posedge clk_ctrl);
    #1.3;
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;

    fork
      begin
        repeat (EFFECT_CYCLES) @(posedge clk_core);
        core_armed = 1'b1;
      end
      begin
        repeat (EFFECT_CYCLES) @(posedge clk_ctrl);
        ctrl_armed = 1'b1;
      end
    join_none

    #(RESET_CTRL_CYCLES * CTRL_PERIOD);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    core_released = 1'b1;

    // wait for the sweep
    ready_cycles = 0;
    while (hdr_in_tready !== 1'b1 && ready_cycles < READY_LIMIT) begin
      @(posedge clk_core);
      ready_cycles++;
    end
    if (hdr_in_tready !== 1'b1) begin
      report($sformatf("hdr_in_tready never rose within %0d core cycles of the release", READY_LIMIT));
      finish_run(ready_cycles);
    end

    repeat (READ_DELAY_CYCLES) @(posedge clk_ctrl);
    read_register(16'h0008, 32'h0000_0001, "status");
    read_register(16'h0060, 32'h0000_0000, "headers received");

    while (release_cycles < ready_cycles + TAIL_CYCLES) begin
      @(posedge clk_core);
    end
    finish_run(ready_cycles);
  end

  initial begin
    #(TIME_LIMIT);
    report("time limit reached");
    finish_run(-1);
  end

endmodule
