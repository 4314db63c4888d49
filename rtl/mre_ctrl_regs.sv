module mre_ctrl_regs #(
  parameter int CAM_DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         xreq,
  input  logic         xwrite,
  input  logic [15:0]  xaddr,
  input  logic [31:0]  xwdata,
  input  logic [255:0] xstage,
  output logic         xack,
  output logic [255:0] xresult,
  input  logic         core_ready,
  output logic         cmd_valid,
  output logic [2:0]   cmd_table,
  output logic         cmd_write,
  output logic         cmd_keep,
  output logic [9:0]   cmd_index,
  output logic [255:0] cmd_wdata,
  input  logic         cmd_start,
  input  logic         cmd_done,
  input  logic [255:0] cmd_rdata,
  output logic         cam_write,
  output logic [3:0]   cam_entry,
  output logic [2:0]   cam_word,
  output logic [31:0]  cam_wdata,
  input  logic [31:0]  cam_rdata,
  output logic         inc_write,
  output logic [2:0]   inc_index,
  output logic [31:0]  inc_wdata,
  input  logic [255:0] increments,
  input  logic [31:0]  time_base,
  input  logic         out_fire,
  input  logic [1:0]   out_verdict
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    COMMAND,
    ACKNOWLEDGE
  } state_t;

  state_t state;

  logic request_sync;

  logic         access_write;
  logic [15:2]  access_addr;
  logic [31:0]  access_data;
  logic [255:0] access_stage;

  logic [31:0] received;
  logic [31:0] forwarded;
  logic [31:0] dropped;
  logic [31:0] punted;

  logic        table_command;
  logic        table_used;
  logic        counter_access;
  logic        increment_access;
  logic        cam_access;
  logic [4:0]  cam_slot;
  logic [31:0] register_rdata;
  logic        copy;
  logic        register_done;
  logic        table_done;

  mre_sync u_request_sync (
    .clk(clk),
    .d  (xreq),
    .q  (request_sync)
  );

  // copy of the access
  logic copy_clk;

  // The copy loads only on a synchronized request and never in reset, because at any other time
  // the control-side registers may be changing.
  assign copy = state == IDLE && request_sync && core_ready && !reset;

  mre_clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (copy),
    .test_enable(scan_en),
    .gclk       (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    access_write <= xwrite;
    access_addr <= xaddr[15:2];
    access_data <= xwdata;
    access_stage <= xstage;
  end

  // decode
  assign table_command = access_write && access_addr[15:2] == 14'h000C;
  assign table_used = access_data[2:0] <= 3'd4;
  assign increment_access = access_addr[15:5] == 11'h002;
  assign counter_access = access_addr[15:5] == 11'h003;
  assign cam_slot = 5'(access_addr[9:5] - 5'd8);
  assign cam_access = access_addr[15:10] == 6'd0
                   && access_addr[9:8] != 2'd0
                   && {1'b0, cam_slot} < 6'(CAM_DEPTH)
                   && access_addr[4:2] <= 3'd4;

  always_comb begin
    register_rdata = 32'd0;
    if (increment_access) begin
      register_rdata = increments[32*access_addr[4:2] +: 32];
    end
    if (cam_access) begin
      register_rdata = cam_rdata;
    end
    if (counter_access) begin
      case (access_addr[4:2])
        3'd0: register_rdata = received;
        3'd1: register_rdata = forwarded;
        3'd2: register_rdata = dropped;
        3'd3: register_rdata = punted;
        3'd4: register_rdata = time_base;
        default: ;
      endcase
    end
  end

  assign cmd_table = access_data[2:0];
  assign cmd_write = access_data[4];
  assign cmd_keep = access_data[5];
  assign cmd_index = access_data[25:16];
  assign cmd_wdata = access_stage;

  assign cam_entry = cam_slot[3:0];
  assign cam_word = access_addr[4:2];
  assign cam_wdata = access_data;

  assign inc_index = access_addr[4:2];
  assign inc_wdata = access_data;

  // handshake
  assign register_done = state == DECODE && !(table_command && table_used);
  assign table_done = state == COMMAND && cmd_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      xack <= 1'b0;
      cmd_valid <= 1'b0;
      cam_write <= 1'b0;
      inc_write <= 1'b0;
    end else begin
      cam_write <= 1'b0;
      inc_write <= 1'b0;
      case (state)
        IDLE: begin
          if (copy) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (table_command && table_used) begin
            state <= COMMAND;
            cmd_valid <= 1'b1;
          end else begin
            state <= ACKNOWLEDGE;
            xack <= 1'b1;
            cam_write <= access_write & cam_access;
            inc_write <= access_write & increment_access;
          end
        end
        COMMAND: begin
          if (cmd_start) begin
            cmd_valid <= 1'b0;
          end
          if (cmd_done) begin
            state <= ACKNOWLEDGE;
            xack <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_sync) begin
            state <= IDLE;
            xack <= 1'b0;
          end
        end
      endcase
    end
  end

  // result
  logic result_low_load;
  logic result_high_load;
  logic result_low_clk;
  logic result_high_clk;
  logic [31:0]  result_low;
  logic [255:32] result_high;

  // The result is held through a core reset, because the control side may be capturing it then.
  assign result_low_load = (register_done | table_done) & ~reset;
  assign result_high_load = table_done & ~reset;

  mre_clock_gate u_result_low_gate (
    .clk        (clk),
    .enable     (result_low_load),
    .test_enable(scan_en),
    .gclk       (result_low_clk)
  );

  mre_clock_gate u_result_high_gate (
    .clk        (clk),
    .enable     (result_high_load),
    .test_enable(scan_en),
    .gclk       (result_high_clk)
  );

  always_ff @(posedge result_low_clk) begin
    if (table_done) begin
      result_low <= cmd_rdata[31:0];
    end else begin
      result_low <= register_rdata;
    end
  end

  always_ff @(posedge result_high_clk) begin
    result_high <= cmd_rdata[255:32];
  end

  assign xresult = {result_high, result_low};

  // global counters

  logic       fire;
  logic [1:0] verdict;

  // registered first to keep the output handshake path short
  always_ff @(posedge clk) begin
    if (reset) begin
      fire <= 1'b0;
    end else begin
      fire <= out_fire;
    end
  end

  always_ff @(posedge clk) begin
    verdict <= out_verdict;
  end

  logic [3:0] count_load;
  logic [3:0] count_clk;

  assign count_load[0] = fire | reset;
  assign count_load[1] = (fire & verdict == 2'd0) | reset;
  assign count_load[2] = (fire & verdict == 2'd1) | reset;
  assign count_load[3] = (fire & verdict == 2'd2) | reset;

  for (genvar counter = 0; counter < 4; counter++) begin : g_count_gate
    mre_clock_gate u_count_gate (
      .clk        (clk),
      .enable     (count_load[counter]),
      .test_enable(scan_en),
      .gclk       (count_clk[counter])
    );
  end

  always_ff @(posedge count_clk[0]) begin
    if (reset) begin
      received <= 32'd0;
    end else begin
      received <= received + 32'd1;
    end
  end

  always_ff @(posedge count_clk[1]) begin
    if (reset) begin
      forwarded <= 32'd0;
    end else begin
      forwarded <= forwarded + 32'd1;
    end
  end

  always_ff @(posedge count_clk[2]) begin
    if (reset) begin
      dropped <= 32'd0;
    end else begin
      dropped <= dropped + 32'd1;
    end
  end

  always_ff @(posedge count_clk[3]) begin
    if (reset) begin
      punted <= 32'd0;
    end else begin
      punted <= punted + 32'd1;
    end
  end

endmodule
