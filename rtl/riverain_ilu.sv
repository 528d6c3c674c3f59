// Riverain-ILU top

// Luma lanes of the build, 2 unless the level's design description sets them
`ifndef ILU_LUMA_LANES
`define ILU_LUMA_LANES 2
`endif

module riverain_ilu
  import ilu_pkg::*;
#(
  parameter int LUMA_LANES = `ILU_LUMA_LANES
) (
  input  logic        clk,
  input  logic        clk_ctrl,
  input  logic        rst_n,

  input  logic        base_valid,
  output logic        base_ready,
  input  logic [35:0] base_data,

  input  logic        mode_valid,
  output logic        mode_ready,
  input  logic [15:0] mode_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [53:0] out_data,

  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // control domain
  logic        bus_write;
  logic        bus_read;
  logic [7:0]  bus_address;
  logic [31:0] bus_write_data;
  logic [3:0]  bus_write_strobe;
  logic [31:0] bus_read_data;
  logic        bus_ack;
  logic        bus_error;

  config_t     registers;
  logic        start_toggle;
  logic        abort_toggle;
  logic        control_in_reset;

  ilu_axi_endpoint u_endpoint (
    .clk              (clk_ctrl),
    .reset_n          (s_axi_aresetn),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .bus_write        (bus_write),
    .bus_read         (bus_read),
    .bus_address      (bus_address),
    .bus_write_data   (bus_write_data),
    .bus_write_strobe (bus_write_strobe),
    .bus_read_data    (bus_read_data),
    .bus_ack          (bus_ack),
    .bus_error        (bus_error)
  );

  // core to control levels and toggles
  logic core_in_reset;
  logic start_seen;
  logic abort_seen;
  logic done_toggle;
  logic core_busy;
  logic core_error;

  ilu_regfile #(
    .LUMA_LANES (LUMA_LANES)
  ) u_regfile (
    .clk              (clk_ctrl),
    .reset_n          (s_axi_aresetn),
    .bus_write        (bus_write),
    .bus_read         (bus_read),
    .bus_address      (bus_address),
    .bus_write_data   (bus_write_data),
    .bus_write_strobe (bus_write_strobe),
    .bus_read_data    (bus_read_data),
    .bus_ack          (bus_ack),
    .bus_error        (bus_error),
    .registers        (registers),
    .start_toggle     (start_toggle),
    .abort_toggle     (abort_toggle),
    .control_in_reset (control_in_reset),
    .start_seen       (start_seen),
    .abort_seen       (abort_seen),
    .done_toggle      (done_toggle),
    .core_busy        (core_busy),
    .core_error       (core_error),
    .core_in_reset    (core_in_reset)
  );

  // core reset
  logic core_reset_n;

  ilu_reset_sync u_reset_sync (
    .clk       (clk),
    .reset_in_n (rst_n),
    .test_mode (test_mode),
    .reset_n   (core_reset_n)
  );

  assign core_in_reset = ~core_reset_n;

  // picture control and front of the pipeline
  logic         advance;
  logic         out_taken;
  logic         picture_start;
  config_t      picture;
  logic         aborting;

  logic [9:0]   luma_rows_written;
  logic [9:0]   chroma_rows_written;
  logic         writer_done;
  logic [9:0]   luma_release_row;
  logic [9:0]   chroma_release_row;

  logic         map_read_enable;
  logic [7:0]   map_read_address;
  logic [15:0]  map_read_data;
  logic         map_read_valid;
  logic [6:0]   map_rows_written;
  logic [6:0]   map_release_row;
  logic         map_done;

  logic         read_enable;
  logic [7:0]   read_address;
  logic         issue_read;
  logic         issue_word;
  logic         issue_part;
  luma_taps_t   issue_luma [LUMA_LANES];
  chroma_taps_t issue_chroma;
  row_taps_t    issue_row;

  ilu_position #(
    .LUMA_LANES (LUMA_LANES)
  ) u_position (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .test_mode           (test_mode),
    .registers           (registers),
    .start_toggle        (start_toggle),
    .abort_toggle        (abort_toggle),
    .control_in_reset    (control_in_reset),
    .start_seen          (start_seen),
    .abort_seen          (abort_seen),
    .done_toggle         (done_toggle),
    .busy                (core_busy),
    .error               (core_error),
    .picture_start       (picture_start),
    .picture             (picture),
    .aborting            (aborting),
    .luma_rows_written   (luma_rows_written),
    .chroma_rows_written (chroma_rows_written),
    .writer_done         (writer_done),
    .luma_release_row    (luma_release_row),
    .chroma_release_row  (chroma_release_row),
    .map_read_enable     (map_read_enable),
    .map_read_address    (map_read_address),
    .map_read_data       (map_read_data),
    .map_read_valid      (map_read_valid),
    .map_rows_written    (map_rows_written),
    .map_release_row     (map_release_row),
    .map_done            (map_done),
    .advance             (advance),
    .out_taken           (out_taken),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .issue_read          (issue_read),
    .issue_word          (issue_word),
    .issue_part          (issue_part),
    .issue_luma          (issue_luma),
    .issue_chroma        (issue_chroma),
    .issue_row           (issue_row)
  );

  // base stream into the row buffers
  logic [35:0] write_data;
  logic [7:0]  write_address;
  logic [4:0]  luma_write_enable;
  logic [2:0]  chroma_write_enable;

  ilu_row_writer u_row_writer (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .base_valid          (base_valid),
    .base_ready          (base_ready),
    .base_data           (base_data),
    .picture_start       (picture_start),
    .picture             (picture),
    .aborting            (aborting),
    .luma_release_row    (luma_release_row),
    .chroma_release_row  (chroma_release_row),
    .luma_rows_written   (luma_rows_written),
    .chroma_rows_written (chroma_rows_written),
    .writer_done         (writer_done),
    .write_data          (write_data),
    .write_address       (write_address),
    .luma_write_enable   (luma_write_enable),
    .chroma_write_enable (chroma_write_enable)
  );

  // row buffers read only on advance, so A_DOUT holds through a stall
  logic        row_read;
  logic [35:0] luma_word [5];

  assign row_read = read_enable & advance;

  logic [35:0] chroma_word [3];

  for (genvar b = 0; b < 5; b++) begin : g_luma
    ilu_sram_row u_luma_buf (
      .clk            (clk),
      .test_mode      (test_mode),
      .write_enable   (luma_write_enable[b]),
      .write_address  (write_address),
      .write_data     (write_data),
      .read_enable    (row_read),
      .read_address   (read_address),
      .capture_enable (advance),
      .read_data      (luma_word[b])
    );
  end

  for (genvar b = 0; b < 3; b++) begin : g_chroma
    ilu_sram_row u_chroma_buf (
      .clk            (clk),
      .test_mode      (test_mode),
      .write_enable   (chroma_write_enable[b]),
      .write_address  (write_address),
      .write_data     (write_data),
      .read_enable    (row_read),
      .read_address   (read_address),
      .capture_enable (advance),
      .read_data      (chroma_word[b])
    );
  end

  // mode stream and map
  logic        map_write_enable;
  logic        map_port_read;
  logic [7:0]  map_address;
  logic [15:0] map_write_data;
  logic [15:0] map_word;

  ilu_mode_map u_map (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .mode_valid     (mode_valid),
    .mode_ready     (mode_ready),
    .mode_data      (mode_data),
    .picture_start  (picture_start),
    .picture        (picture),
    .aborting       (aborting),
    .release_row    (map_release_row),
    .rows_written   (map_rows_written),
    .map_done       (map_done),
    .read_enable    (map_read_enable),
    .read_address   (map_read_address),
    .read_data      (map_read_data),
    .read_valid     (map_read_valid),
    .sram_write     (map_write_enable),
    .sram_read      (map_port_read),
    .sram_address   (map_address),
    .sram_write_data (map_write_data),
    .sram_read_data (map_word)
  );

  ilu_sram_map u_mode_map (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (map_write_enable),
    .read_enable  (map_port_read),
    .address      (map_address),
    .write_data   (map_write_data),
    .read_data    (map_word)
  );

  // window and lanes
  logic                  lane_valid;
  logic                  lane_part;
  logic [3:0][3:0][8:0]  lane_luma_taps [LUMA_LANES];
  logic [3:0]            lane_luma_phase_x [LUMA_LANES];
  kind_t                 lane_luma_kind [LUMA_LANES];
  logic [3:0]            lane_luma_phase_y;
  logic [1:0][1:0][8:0]  lane_cb_taps;
  logic [1:0][1:0][8:0]  lane_cr_taps;
  logic [3:0]            lane_chroma_phase_x;
  logic [3:0]            lane_chroma_phase_y;
  kind_t                 lane_chroma_kind;

  ilu_window #(
    .LUMA_LANES (LUMA_LANES)
  ) u_window (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .test_mode           (test_mode),
    .advance             (advance),
    .issue_read          (issue_read),
    .issue_word          (issue_word),
    .issue_part          (issue_part),
    .issue_luma          (issue_luma),
    .issue_chroma        (issue_chroma),
    .issue_row           (issue_row),
    .luma_word           (luma_word),
    .chroma_word         (chroma_word),
    .lane_valid          (lane_valid),
    .lane_part           (lane_part),
    .luma_taps           (lane_luma_taps),
    .luma_phase_x        (lane_luma_phase_x),
    .luma_kind           (lane_luma_kind),
    .luma_phase_y        (lane_luma_phase_y),
    .cb_taps             (lane_cb_taps),
    .cr_taps             (lane_cr_taps),
    .chroma_phase_x      (lane_chroma_phase_x),
    .chroma_phase_y      (lane_chroma_phase_y),
    .chroma_kind         (lane_chroma_kind)
  );

  logic [LUMA_LANES-1:0] luma_valid;
  logic [LUMA_LANES-1:0] luma_part;
  logic [8:0]            luma_sample [LUMA_LANES];

  for (genvar k = 0; k < LUMA_LANES; k++) begin : g_lane
    ilu_luma_lane u_luma_lane (
      .clk        (clk),
      .reset_n    (core_reset_n),
      .test_mode  (test_mode),
      .advance    (advance),
      .in_valid   (lane_valid),
      .in_part    (lane_part),
      .taps       (lane_luma_taps[k]),
      .phase_x    (lane_luma_phase_x[k]),
      .phase_y    (lane_luma_phase_y),
      .kind       (lane_luma_kind[k]),
      .out_valid  (luma_valid[k]),
      .out_part   (luma_part[k]),
      .sample     (luma_sample[k])
    );
  end

  logic [8:0] cb_sample;
  logic [8:0] cr_sample;

  ilu_chroma_lane u_cb_lane (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .test_mode (test_mode),
    .advance   (advance),
    .taps      (lane_cb_taps),
    .phase_x   (lane_chroma_phase_x),
    .phase_y   (lane_chroma_phase_y),
    .kind      (lane_chroma_kind),
    .sample    (cb_sample)
  );

  ilu_chroma_lane u_cr_lane (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .test_mode (test_mode),
    .advance   (advance),
    .taps      (lane_cr_taps),
    .phase_x   (lane_chroma_phase_x),
    .phase_y   (lane_chroma_phase_y),
    .kind      (lane_chroma_kind),
    .sample    (cr_sample)
  );

  // output buffer
  ilu_output #(
    .LUMA_LANES (LUMA_LANES)
  ) u_output (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .test_mode   (test_mode),
    .luma_valid  (luma_valid[0]),
    .luma_part   (luma_part[0]),
    .luma_sample (luma_sample),
    .cb_sample   (cb_sample),
    .cr_sample   (cr_sample),
    .aborting    (aborting),
    .advance     (advance),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_taken   (out_taken)
  );

endmodule
