module mre_ctrl_port #(
  parameter int CAM_DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         core_reset_ctrl,
  input  logic         scan_en,
  input  logic         ctrl_req,
  input  logic         ctrl_write,
  input  logic [15:0]  ctrl_addr,
  input  logic [31:0]  ctrl_wdata,
  output logic         ctrl_ack,
  output logic [31:0]  ctrl_rdata,
  input  logic         core_ready,
  output logic         xreq,
  output logic         xwrite,
  output logic [15:0]  xaddr,
  output logic [31:0]  xwdata,
  output logic [255:0] xstage,
  input  logic         xack,
  input  logic [255:0] xresult
);

  localparam logic [31:0] IDENTITY = 32'h4D52_4531;
  localparam logic [15:0] COMMAND_ADDR = 16'h0030;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CORE,
    CROSS,
    ACKNOWLEDGE
  } state_t;

  state_t state;

  logic        request;
  logic        write;
  logic [15:0] addr;
  logic [31:0] wdata;

  logic ready_sync;
  logic xack_sync;

  logic [31:0] command;

  logic        start;
  logic        core_access;
  logic        stage_access;
  logic [2:0]  stage_index;
  logic [31:0] local_rdata;
  logic        core_idle;
  logic        core_done;
  logic        table_read;
  logic [7:0]  capture_word;
  logic        local_read;
  logic        result_read;

  // input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= ctrl_req;
    end
  end

  always_ff @(posedge clk) begin
    write <= ctrl_write;
    addr <= ctrl_addr;
    wdata <= ctrl_wdata;
  end

  mre_sync u_ready_sync (
    .clk(clk),
    .d  (core_ready),
    .q  (ready_sync)
  );

  mre_sync u_xack_sync (
    .clk(clk),
    .d  (xack),
    .q  (xack_sync)
  );

  // address decode
  always_comb begin
    core_access = 1'b0;
    if (addr[15:2] == COMMAND_ADDR[15:2]) begin
      core_access = write;
    end
    if (addr[15:6] == 10'h001) begin
      core_access = 1'b1;
    end
    // relay entries, room for sixteen
    if (addr[15:10] == 6'd0 && (addr[9:8] == 2'd1 || addr[9:8] == 2'd2)) begin
      core_access = 1'b1;
    end
  end

  assign stage_access = addr[15:6] == 10'd0 && addr[5:2] >= 4'd4 && addr[5:2] <= 4'd11;
  assign stage_index = 3'(addr[5:2] - 4'd4);

  always_comb begin
    local_rdata = 32'd0;
    if (stage_access) begin
      local_rdata = xstage[32*stage_index +: 32];
    end
    case (addr[15:2])
      14'h0000: local_rdata = IDENTITY;
      14'h0001: local_rdata = 32'(CAM_DEPTH);
      14'h0002: local_rdata = {31'd0, ready_sync & ~core_reset_ctrl};
      14'h000C: local_rdata = command;
      default: ;
    endcase
  end

  // handshake
  assign start = state == IDLE && request;
  assign core_idle = ready_sync & ~core_reset_ctrl & ~xack_sync;
  assign core_done = state == CROSS && xack_sync && !core_reset_ctrl;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      xreq <= 1'b0;
      ctrl_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            if (core_access) begin
              state <= WAIT_CORE;
            end else begin
              state <= ACKNOWLEDGE;
              ctrl_ack <= 1'b1;
            end
          end
        end
        WAIT_CORE: begin
          if (core_idle) begin
            state <= CROSS;
            xreq <= 1'b1;
          end
        end
        CROSS: begin
          if (core_done) begin
            state <= ACKNOWLEDGE;
            xreq <= 1'b0;
            ctrl_ack <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!request) begin
            state <= IDLE;
            ctrl_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // access held for the core
  logic access_load;
  logic access_clk;

  // The crossing registers keep their value through a control reset, because the core may still
  // be copying them.
  assign access_load = start & core_access & ~reset;

  mre_clock_gate u_access_gate (
    .clk        (clk),
    .enable     (access_load),
    .test_enable(scan_en),
    .gclk       (access_clk)
  );

  always_ff @(posedge access_clk) begin
    xwrite <= write;
    xaddr <= addr;
    xwdata <= wdata;
  end

  // last table command
  logic command_load;
  logic command_clk;

  assign command_load = start & write & (addr[15:2] == COMMAND_ADDR[15:2]) & ~reset;

  mre_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (command_load),
    .test_enable(scan_en),
    .gclk       (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= wdata;
  end

  // staging words
  assign table_read = xwrite && xaddr[15:2] == COMMAND_ADDR[15:2] && !xwdata[4];

  always_comb begin
    capture_word = 8'd0;
    if (core_done && table_read) begin
      if (xwdata[2:0] <= 3'd3) begin
        capture_word = 8'h0F;
      end
      if (xwdata[2:0] == 3'd4) begin
        capture_word = 8'hFF;
      end
    end
  end

  for (genvar word = 0; word < 8; word++) begin : g_stage
    logic        stage_load;
    logic        stage_clk;
    logic [31:0] stage_word;

    assign stage_load = (capture_word[word] | (start & write & stage_access & stage_index == word)) & ~reset;

    mre_clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (stage_load),
      .test_enable(scan_en),
      .gclk       (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (capture_word[word]) begin
        stage_word <= xresult[32*word +: 32];
      end else begin
        stage_word <= wdata;
      end
    end

    assign xstage[32*word +: 32] = stage_word;
  end

  // read data
  logic rdata_load;
  logic rdata_clk;

  assign local_read = start & ~write & ~core_access;
  assign result_read = core_done & ~xwrite;
  assign rdata_load = local_read | result_read | reset;

  mre_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (rdata_load),
    .test_enable(scan_en),
    .gclk       (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reset) begin
      ctrl_rdata <= 32'd0;
    end else if (result_read) begin
      ctrl_rdata <= xresult[31:0];
    end else begin
      ctrl_rdata <= local_rdata;
    end
  end

endmodule
