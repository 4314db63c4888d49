module mre_ingress (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [511:0]     hdr_in_tdata,
  input  logic [47:0]      hdr_in_tuser,
  input  logic             hdr_in_tvalid,
  output logic             hdr_in_tready,
  input  logic             cmd_valid,
  output logic             cmd_start,
  input  logic [127:0]     cmd_wdata,
  input  logic             transfer,
  output logic             core_ready,
  output logic             phase,
  output logic [511:0]     beat_data,
  output logic [47:0]      beat_user,
  output logic [12:0][1:0] stage_kind,
  output logic [12:0][2:0] stage_entry,
  output logic [7:0]       init_row_early,
  output logic [7:0]       init_row_late,
  output logic [127:0]     table_wdata
);

  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_COMMAND = 2'd2;
  localparam logic [1:0] KIND_INIT = 2'd3;

  logic            offered;
  logic            in_valid;
  logic            command_slot;
  logic            init_slot;
  logic            init_claim;
  logic            init_active;
  logic [7:0]      init_count;
  logic [3:0]      drain_count;
  logic [3:0]      occupancy;
  logic [2:0]      write_pointer;
  logic            accept;
  logic            room;
  logic            plan_header;
  logic            plan_command;
  logic            plan_init;
  logic            beat_load;
  logic            beat_clk;
  logic [7:0]      init_row_mid;
  logic [12:1][1:0] kind_q;
  logic [12:1][2:0] entry_q;

  // slot phase, 0 in the first cycle of a slot
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // plan the next slot in the first cycle of the current one
  assign accept = offered & in_valid;
  assign room = ({1'b0, occupancy} + {4'b0, accept}) < 5'd8;
  assign plan_command = ~phase & core_ready & cmd_valid;
  assign plan_header = ~phase & core_ready & ~cmd_valid & room;
  assign plan_init = ~phase & init_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      hdr_in_tready <= 1'b0;
      cmd_start <= 1'b0;
      init_claim <= 1'b0;
      offered <= 1'b0;
      command_slot <= 1'b0;
      init_slot <= 1'b0;
    end else begin
      hdr_in_tready <= plan_header;
      cmd_start <= plan_command;
      init_claim <= plan_init;
      offered <= hdr_in_tready;
      command_slot <= cmd_start;
      init_slot <= init_claim;
    end
  end

  // valid is sampled straight from the port, so it has no reset
  always_ff @(posedge clk) begin
    in_valid <= hdr_in_tvalid;
  end

  // beat register
  assign beat_load = hdr_in_tready | reset;

  mre_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= hdr_in_tdata;
    beat_user <= hdr_in_tuser;
  end

  // slot kind at edge 0
  always_comb begin
    stage_kind[0] = KIND_IDLE;
    if (command_slot) begin
      stage_kind[0] = KIND_COMMAND;
    end else if (init_slot) begin
      stage_kind[0] = KIND_INIT;
    end else if (accept) begin
      stage_kind[0] = KIND_HEADER;
    end
  end

  assign stage_entry[0] = write_pointer;

  // queue occupancy, freed one cycle after each output transfer
  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= 4'd0;
      write_pointer <= 3'd0;
    end else begin
      occupancy <= occupancy + {3'b0, accept} - {3'b0, transfer};
      write_pointer <= write_pointer + {2'b0, accept};
    end
  end

  // slot pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      kind_q <= '0;
    end else begin
      kind_q <= {kind_q[11:1], stage_kind[0]};
    end
  end

  always_ff @(posedge clk) begin
    entry_q <= {entry_q[11:1], stage_entry[0]};
  end

  assign stage_kind[12:1] = kind_q;
  assign stage_entry[12:1] = entry_q;

  // initialization sweep
  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_count <= 8'd0;
      drain_count <= 4'd0;
      core_ready <= 1'b0;
    end else begin
      if (plan_init) begin
        init_count <= init_count + 8'd1;
      end
      if (plan_init && init_count == 8'hFF) begin
        init_active <= 1'b0;
      end
      if (!init_active && !core_ready) begin
        drain_count <= drain_count + 4'd1;
      end
      if (drain_count == 4'hF) begin
        core_ready <= 1'b1;
      end
    end
  end

  // init row, carried to the stages that use it
  // The count has already stepped past this slot's row when the claim is seen.
  always_ff @(posedge clk) begin
    if (init_claim) begin
      init_row_early <= init_count - 8'd1;
    end
    if (stage_kind[1] == KIND_INIT) begin
      init_row_mid <= init_row_early;
    end
    if (stage_kind[3] == KIND_INIT) begin
      init_row_late <= init_row_mid;
    end
  end

  // write data for the table macros, zero until the sweep has drained
  assign table_wdata = core_ready ? cmd_wdata : 128'b0;

endmodule
