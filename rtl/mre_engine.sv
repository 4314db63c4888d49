module mre_engine #(
  parameter int CAM_DEPTH = 4
) (
  input  logic         clk_core,
  input  logic         clk_ctrl,
  input  logic         rst_core_n,
  input  logic         rst_ctrl_n,
  input  logic [511:0] hdr_in_tdata,
  input  logic [47:0]  hdr_in_tuser,
  input  logic         hdr_in_tvalid,
  output logic         hdr_in_tready,
  output logic [511:0] hdr_out_tdata,
  output logic [63:0]  hdr_out_tuser,
  output logic         hdr_out_tvalid,
  input  logic         hdr_out_tready,
  input  logic         ctrl_req,
  input  logic         ctrl_write,
  input  logic [15:0]  ctrl_addr,
  input  logic [31:0]  ctrl_wdata,
  output logic         ctrl_ack,
  output logic [31:0]  ctrl_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam logic [1:0] KIND_COMMAND = 2'd2;

  logic                 core_reset;
  logic                 ctrl_reset;
  logic                 core_reset_ctrl;

  logic                 xreq;
  logic                 xwrite;
  logic [15:0]          xaddr;
  logic [31:0]          xwdata;
  logic [255:0]         xstage;
  logic                 xack;
  logic [255:0]         xresult;

  logic                 cmd_valid;
  logic [2:0]           cmd_table;
  logic                 cmd_write;
  logic                 cmd_keep;
  logic [9:0]           cmd_index;
  logic [255:0]         cmd_wdata;
  logic                 cmd_start;
  logic                 cmd_done;
  logic [255:0]         cmd_rdata;
  logic                 cam_write;
  logic [3:0]           cam_entry;
  logic [2:0]           cam_word;
  logic [31:0]          cam_wdata;
  logic [31:0]          cam_rdata;
  logic                 inc_write;
  logic [2:0]           inc_index;
  logic [31:0]          inc_wdata;
  logic [255:0]         increments;
  logic [31:0]          time_base;
  logic                 out_fire;
  logic [1:0]           out_verdict;

  logic                 core_ready;
  logic                 phase;
  logic                 transfer;
  logic [511:0]         beat_data;
  logic [47:0]          beat_user;
  logic [12:0][1:0]     stage_kind;
  logic [12:0][2:0]     stage_entry;
  logic [7:0]           init_row_early;
  logic [7:0]           init_row_late;
  logic [127:0]         table_wdata;

  logic [2:0]           read_entry;
  logic [511:0]         read_data;
  logic [63:0]          read_user;
  logic [127:0]         probe_source;
  logic [31:0]          probe_arrival;
  logic                 patch_valid;
  logic [2:0]           patch_entry;
  logic [21:0]          patch_enable;
  logic [21:0][15:0]    patch_data;
  logic [15:0]          patch_verdict;

  logic                 lookup_ipv6;
  logic [31:0]          lookup_address_v4;
  logic [127:0]         lookup_address_v6;
  logic                 parsed;
  logic                 ipv6;
  logic                 zero_checksum_v6;
  logic                 zero_checksum_v4;
  logic [6:0]           udp_offset;
  logic [15:0]          source_port;
  logic [15:0]          destination_port;
  logic [15:0]          udp_checksum;
  logic [15:0]          sequence_number;
  logic [31:0]          timestamp;
  logic [31:0]          ssrc;

  logic                 relay_hit;
  logic [3:0]           relay_index;
  logic [3:0]           rewrite_index;
  logic [127:0]         rewrite_address;
  logic                 key_hit;
  logic [9:0]           key_stream;
  logic [127:0]         key_read_row;

  logic                 slot_hit;
  logic [9:0]           stream_late;
  logic                 hit_late;
  logic [9:0]           stream_final;
  logic [31:0]          own_ssrc;
  logic                 own_enabled;
  logic                 own_ipv6;
  logic                 own_latch_allowed;
  logic [3:0]           own_relay_index;
  logic [15:0]          own_relay_port;
  logic [7:0]           remote_pointer;
  logic [7:0]           peer_pointer;
  logic [15:0]          own_remote_port;
  logic [15:0]          own_peer_port;
  logic                 own_latched;
  logic [127:0]         context_read_row;
  logic                 address_match;
  logic [127:0]         peer_address;

  logic                 header_ipv6;
  logic [15:0]          header_sequence;
  logic [31:0]          header_timestamp;
  logic                 latch;
  logic [15:0]          latch_port;
  logic                 forward;
  logic [15:0]          verdict_word;

  logic                 stat_valid;
  logic [1:0]           stat_kind;
  logic [9:0]           stat_stream;
  logic [15:0]          stat_seq;
  logic [31:0]          stat_timestamp;
  logic [1:0]           stat_class;
  logic                 seq_valid;
  logic                 seq_probation;
  logic [255:0]         stat_rdata;
  logic                 sample_valid;
  logic [2:0]           sample_code;
  logic [31:0]          sample_arrival;
  logic [31:0]          arrival_rtp;

  // scan chains are stitched in the layout
  assign scan_out = 16'b0;

  // resets
  mre_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  mre_reset_sync u_ctrl_reset_sync (
    .clk       (clk_ctrl),
    .rst_n     (rst_ctrl_n),
    .test_mode (test_mode),
    .reset     (ctrl_reset)
  );

  mre_reset_sync u_core_reset_ctrl_sync (
    .clk       (clk_ctrl),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset_ctrl)
  );

  // control port and core registers
  mre_ctrl_port #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_ctrl_port (
    .clk             (clk_ctrl),
    .reset           (ctrl_reset),
    .core_reset_ctrl (core_reset_ctrl),
    .scan_en         (scan_en),
    .ctrl_req        (ctrl_req),
    .ctrl_write      (ctrl_write),
    .ctrl_addr       (ctrl_addr),
    .ctrl_wdata      (ctrl_wdata),
    .ctrl_ack        (ctrl_ack),
    .ctrl_rdata      (ctrl_rdata),
    .core_ready      (core_ready),
    .xreq            (xreq),
    .xwrite          (xwrite),
    .xaddr           (xaddr),
    .xwdata          (xwdata),
    .xstage          (xstage),
    .xack            (xack),
    .xresult         (xresult)
  );

  mre_ctrl_regs #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_ctrl_regs (
    .clk         (clk_core),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .xreq        (xreq),
    .xwrite      (xwrite),
    .xaddr       (xaddr),
    .xwdata      (xwdata),
    .xstage      (xstage),
    .xack        (xack),
    .xresult     (xresult),
    .core_ready  (core_ready),
    .cmd_valid   (cmd_valid),
    .cmd_table   (cmd_table),
    .cmd_write   (cmd_write),
    .cmd_keep    (cmd_keep),
    .cmd_index   (cmd_index),
    .cmd_wdata   (cmd_wdata),
    .cmd_start   (cmd_start),
    .cmd_done    (cmd_done),
    .cmd_rdata   (cmd_rdata),
    .cam_write   (cam_write),
    .cam_entry   (cam_entry),
    .cam_word    (cam_word),
    .cam_wdata   (cam_wdata),
    .cam_rdata   (cam_rdata),
    .inc_write   (inc_write),
    .inc_index   (inc_index),
    .inc_wdata   (inc_wdata),
    .increments  (increments),
    .time_base   (time_base),
    .out_fire    (out_fire),
    .out_verdict (out_verdict)
  );

  // command completion, on the edge where the row is read or written
  always_comb begin
    cmd_done = 1'b0;
    cmd_rdata = 256'b0;
    case (cmd_table)
      3'd0, 3'd1: begin
        cmd_done = cmd_write ? stage_kind[2] == KIND_COMMAND : stage_kind[4] == KIND_COMMAND;
        cmd_rdata[127:0] = key_read_row;
      end
      3'd2: begin
        cmd_done = cmd_write ? stage_kind[10] == KIND_COMMAND : stage_kind[7] == KIND_COMMAND;
        cmd_rdata[127:0] = context_read_row;
      end
      3'd3: begin
        cmd_done = cmd_write ? stage_kind[8] == KIND_COMMAND : stage_kind[9] == KIND_COMMAND;
        cmd_rdata[127:0] = peer_address;
      end
      3'd4: begin
        cmd_done = cmd_write ? stage_kind[12] == KIND_COMMAND : stage_kind[10] == KIND_COMMAND;
        cmd_rdata = stat_rdata;
      end
      default: begin
        cmd_done = 1'b0;
      end
    endcase
  end

  // header pipeline
  mre_ingress u_ingress (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .hdr_in_tdata   (hdr_in_tdata),
    .hdr_in_tuser   (hdr_in_tuser),
    .hdr_in_tvalid  (hdr_in_tvalid),
    .hdr_in_tready  (hdr_in_tready),
    .cmd_valid      (cmd_valid),
    .cmd_start      (cmd_start),
    .cmd_wdata      (cmd_wdata[127:0]),
    .transfer       (transfer),
    .core_ready     (core_ready),
    .phase          (phase),
    .beat_data      (beat_data),
    .beat_user      (beat_user),
    .stage_kind     (stage_kind),
    .stage_entry    (stage_entry),
    .init_row_early (init_row_early),
    .init_row_late  (init_row_late),
    .table_wdata    (table_wdata)
  );

  mre_header_store u_header_store (
    .clk           (clk_core),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .write_valid   (stage_kind[1] == 2'd1),
    .write_entry   (stage_entry[1]),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .patch_valid   (patch_valid),
    .patch_entry   (patch_entry),
    .patch_enable  (patch_enable),
    .patch_data    (patch_data),
    .patch_verdict (patch_verdict),
    .read_entry    (read_entry),
    .read_data     (read_data),
    .read_user     (read_user),
    .probe_entry   (stage_entry[5]),
    .probe_ipv6    (header_ipv6),
    .probe_source  (probe_source),
    .probe_arrival (probe_arrival)
  );

  mre_parser u_parser (
    .clk               (clk_core),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .header_valid      (stage_kind[0] == 2'd1),
    .beat_data         (beat_data),
    .beat_user         (beat_user),
    .lookup_ipv6       (lookup_ipv6),
    .lookup_address_v4 (lookup_address_v4),
    .lookup_address_v6 (lookup_address_v6),
    .parsed            (parsed),
    .ipv6              (ipv6),
    .zero_checksum_v6  (zero_checksum_v6),
    .zero_checksum_v4  (zero_checksum_v4),
    .udp_offset        (udp_offset),
    .source_port       (source_port),
    .destination_port  (destination_port),
    .udp_checksum      (udp_checksum),
    .sequence_number   (sequence_number),
    .timestamp         (timestamp),
    .ssrc              (ssrc)
  );

  mre_relay_cam #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_relay_cam (
    .clk               (clk_core),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .cam_write         (cam_write),
    .cam_entry         (cam_entry),
    .cam_word          (cam_word),
    .cam_wdata         (cam_wdata),
    .cam_rdata         (cam_rdata),
    .lookup_valid      (stage_kind[0] == 2'd1),
    .lookup_ipv6       (lookup_ipv6),
    .lookup_address_v4 (lookup_address_v4),
    .lookup_address_v6 (lookup_address_v6),
    .relay_hit         (relay_hit),
    .relay_index       (relay_index),
    .rewrite_index     (rewrite_index),
    .rewrite_address   (rewrite_address)
  );

  mre_key_lookup u_key_lookup (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .stage_kind       (stage_kind),
    .parsed           (parsed),
    .relay_hit        (relay_hit),
    .relay_index      (relay_index),
    .destination_port (destination_port),
    .init_row         (init_row_early),
    .cmd_table        (cmd_table),
    .cmd_write        (cmd_write),
    .cmd_index        (cmd_index),
    .table_wdata      (table_wdata),
    .key_hit          (key_hit),
    .key_stream       (key_stream),
    .read_row         (key_read_row)
  );

  mre_context u_context (
    .clk               (clk_core),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .stage_kind        (stage_kind),
    .phase             (phase),
    .key_hit           (key_hit),
    .key_stream        (key_stream),
    .init_row          (init_row_late),
    .cmd_table         (cmd_table),
    .cmd_write         (cmd_write),
    .cmd_keep          (cmd_keep),
    .cmd_index         (cmd_index),
    .table_wdata       (table_wdata),
    .latch             (latch),
    .latch_port        (latch_port),
    .header_sequence   (header_sequence),
    .header_timestamp  (header_timestamp),
    .header_arrival    (probe_arrival),
    .slot_hit          (slot_hit),
    .stream_late       (stream_late),
    .hit_late          (hit_late),
    .stream_final      (stream_final),
    .own_ssrc          (own_ssrc),
    .own_enabled       (own_enabled),
    .own_ipv6          (own_ipv6),
    .own_latch_allowed (own_latch_allowed),
    .own_relay_index   (own_relay_index),
    .own_relay_port    (own_relay_port),
    .remote_pointer    (remote_pointer),
    .peer_pointer      (peer_pointer),
    .own_remote_port   (own_remote_port),
    .own_peer_port     (own_peer_port),
    .own_latched       (own_latched),
    .read_row          (context_read_row),
    .stat_valid        (stat_valid),
    .stat_kind         (stat_kind),
    .stat_stream       (stat_stream),
    .stat_seq          (stat_seq),
    .stat_timestamp    (stat_timestamp),
    .sample_valid      (sample_valid),
    .sample_code       (sample_code),
    .sample_arrival    (sample_arrival)
  );

  mre_address_table u_address_table (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .stage_kind     (stage_kind),
    .slot_hit       (slot_hit),
    .hit_late       (hit_late),
    .remote_pointer (remote_pointer),
    .peer_pointer   (peer_pointer),
    .stream_late    (stream_late),
    .cmd_table      (cmd_table),
    .cmd_write      (cmd_write),
    .table_wdata    (table_wdata),
    .probe_source   (probe_source),
    .probe_ipv6     (header_ipv6),
    .address_match  (address_match),
    .peer_address   (peer_address)
  );

  mre_validator u_validator (
    .clk               (clk_core),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .stage_kind        (stage_kind),
    .parsed            (parsed),
    .ipv6              (ipv6),
    .zero_checksum_v6  (zero_checksum_v6),
    .source_port       (source_port),
    .sequence_number   (sequence_number),
    .timestamp         (timestamp),
    .ssrc              (ssrc),
    .relay_hit         (relay_hit),
    .key_hit           (key_hit),
    .own_ssrc          (own_ssrc),
    .own_enabled       (own_enabled),
    .own_ipv6          (own_ipv6),
    .own_latch_allowed (own_latch_allowed),
    .own_remote_port   (own_remote_port),
    .own_latched       (own_latched),
    .address_match     (address_match),
    .seq_valid         (seq_valid),
    .seq_probation     (seq_probation),
    .stream_final      (stream_final),
    .header_ipv6       (header_ipv6),
    .header_sequence   (header_sequence),
    .header_timestamp  (header_timestamp),
    .latch             (latch),
    .latch_port        (latch_port),
    .stat_class        (stat_class),
    .forward           (forward),
    .verdict_word      (verdict_word)
  );

  mre_media_clock u_media_clock (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .inc_write      (inc_write),
    .inc_index      (inc_index),
    .inc_wdata      (inc_wdata),
    .increments     (increments),
    .time_base      (time_base),
    .sample_valid   (sample_valid),
    .sample_code    (sample_code),
    .sample_arrival (sample_arrival),
    .arrival_rtp    (arrival_rtp)
  );

  mre_stats u_stats (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .stat_valid     (stat_valid),
    .stat_kind      (stat_kind),
    .stat_stream    (stat_stream),
    .stat_seq       (stat_seq),
    .stat_timestamp (stat_timestamp),
    .arrival_rtp    (arrival_rtp),
    .stat_class     (stat_class),
    .cmd_wdata      (cmd_wdata),
    .seq_valid      (seq_valid),
    .seq_probation  (seq_probation),
    .stat_rdata     (stat_rdata)
  );

  mre_rewriter u_rewriter (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .stage_kind       (stage_kind),
    .stage_entry      (stage_entry),
    .beat_data        (beat_data),
    .ipv6             (ipv6),
    .udp_offset       (udp_offset),
    .zero_checksum_v4 (zero_checksum_v4),
    .source_port      (source_port),
    .destination_port (destination_port),
    .udp_checksum     (udp_checksum),
    .own_relay_index  (own_relay_index),
    .own_relay_port   (own_relay_port),
    .own_peer_port    (own_peer_port),
    .rewrite_index    (rewrite_index),
    .rewrite_address  (rewrite_address),
    .peer_address     (peer_address),
    .forward          (forward),
    .verdict_word     (verdict_word),
    .patch_valid      (patch_valid),
    .patch_entry      (patch_entry),
    .patch_enable     (patch_enable),
    .patch_data       (patch_data),
    .patch_verdict    (patch_verdict)
  );

  mre_egress u_egress (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .patch_valid    (patch_valid),
    .patch_entry    (patch_entry),
    .read_entry     (read_entry),
    .read_data      (read_data),
    .read_user      (read_user),
    .hdr_out_tdata  (hdr_out_tdata),
    .hdr_out_tuser  (hdr_out_tuser),
    .hdr_out_tvalid (hdr_out_tvalid),
    .hdr_out_tready (hdr_out_tready),
    .transfer       (transfer),
    .out_fire       (out_fire),
    .out_verdict    (out_verdict)
  );

endmodule
