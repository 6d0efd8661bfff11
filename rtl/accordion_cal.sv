// Accordion-CAL top level with four lanes, the equalizer and the register port.
module accordion_cal (
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic [47:0] adc_sample,
  input  logic [3:0]  adc_sign,
  output logic [3:0]  chop_sign,
  output logic [63:0] dec_data,
  output logic        dec_valid,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [31:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  // RESETS
  logic adc_rst_n;
  logic cfg_rst_n;

  reset_sync u_rst_adc_sync (
    .clk      (clk_adc),
    .rst_in_n (rst_adc_n),
    .scan_mode(scan_mode),
    .rst_out_n(adc_rst_n)
  );

  reset_sync u_rst_cfg_sync (
    .clk      (clk_cfg),
    .rst_in_n (rst_cfg_n),
    .scan_mode(scan_mode),
    .rst_out_n(cfg_rst_n)
  );

  // REGISTER PORT
  logic        cross_req;
  logic        cross_write;
  logic [31:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        adc_ready;

  cfg_port u_cfg_port (
    .clk        (clk_cfg),
    .rst_n      (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .cross_req  (cross_req),
    .cross_write(cross_write),
    .cross_addr (cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack  (cross_ack),
    .cross_rdata(cross_rdata),
    .adc_ready  (adc_ready)
  );

  logic        host_req;
  logic        host_write;
  logic [31:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_ack;
  logic [31:0] host_rdata;

  cfg_bridge u_cfg_bridge (
    .clk        (clk_adc),
    .rst_n      (adc_rst_n),
    .cross_req  (cross_req),
    .cross_write(cross_write),
    .cross_addr (cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack  (cross_ack),
    .cross_rdata(cross_rdata),
    .adc_ready  (adc_ready),
    .host_req   (host_req),
    .host_write (host_write),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_ack   (host_ack),
    .host_rdata (host_rdata)
  );

  // CONTROL
  logic [3:0]   lane_bus_req;
  logic         table_bus_req;
  logic         bus_write;
  logic [8:0]   bus_addr;
  logic [31:0]  bus_wdata;
  logic [3:0]   lane_bus_ack;
  logic [127:0] lane_bus_rdata;
  logic         table_bus_ack;
  logic [31:0]  table_bus_rdata;
  logic [3:0]   lane_sweep_done;
  logic [3:0]   lane_busy;
  logic         table_sweep_done;
  logic         table_busy;
  logic         ctl_frame;
  logic         ctl_load;
  logic [5:0]   ctl_profile;
  logic         entry_change;
  logic         reference_clear;
  logic         chop_en;
  logic [3:0]   eq_shift;
  logic         eq_adapt;
  logic         eq_selected;
  logic         eq_isolate;
  logic         eq_rst_n;
  logic         eq_load;
  logic         eq_clock_en;
  logic         pipe_clock_en;
  logic         chop_clock_en;
  logic         table_clock_en;
  logic         eq_busy;
  logic         writeback_req;

  ctrl_regs u_ctrl_regs (
    .clk             (clk_adc),
    .rst_n           (adc_rst_n),
    .scan_mode       (scan_mode),
    .host_req        (host_req),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack),
    .host_rdata      (host_rdata),
    .lane_bus_req    (lane_bus_req),
    .table_bus_req   (table_bus_req),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .lane_bus_ack    (lane_bus_ack),
    .lane_bus_rdata  (lane_bus_rdata),
    .table_bus_ack   (table_bus_ack),
    .table_bus_rdata (table_bus_rdata),
    .lane_sweep_done (lane_sweep_done),
    .table_sweep_done(table_sweep_done),
    .lane_busy       (lane_busy),
    .table_busy      (table_busy),
    .eq_busy         (eq_busy),
    .writeback_req   (writeback_req),
    .ctl_frame       (ctl_frame),
    .ctl_load        (ctl_load),
    .ctl_profile     (ctl_profile),
    .entry_change    (entry_change),
    .reference_clear (reference_clear),
    .chop_en         (chop_en),
    .eq_shift        (eq_shift),
    .eq_adapt        (eq_adapt),
    .eq_selected     (eq_selected),
    .eq_isolate      (eq_isolate),
    .eq_rst_n        (eq_rst_n),
    .eq_load         (eq_load),
    .eq_clock_en     (eq_clock_en),
    .pipe_clock_en   (pipe_clock_en),
    .chop_clock_en   (chop_clock_en),
    .table_clock_en  (table_clock_en)
  );

  // CLOCK GATES
  logic eq_clk;
  logic pipe_clk;
  logic chop_clk;
  logic table_clk;

  clock_gate u_cg_eq (
    .clk        (clk_adc),
    .enable     (eq_clock_en),
    .test_enable(scan_mode),
    .gated_clk  (eq_clk)
  );

  clock_gate u_cg_pipe (
    .clk        (clk_adc),
    .enable     (pipe_clock_en),
    .test_enable(scan_mode),
    .gated_clk  (pipe_clk)
  );

  clock_gate u_cg_chop (
    .clk        (clk_adc),
    .enable     (chop_clock_en),
    .test_enable(scan_mode),
    .gated_clk  (chop_clk)
  );

  clock_gate u_cg_table (
    .clk        (clk_adc),
    .enable     (table_clock_en),
    .test_enable(scan_mode),
    .gated_clk  (table_clk)
  );

  // CHOP GENERATORS
  chop_gen #(.SEED(15'h1ace)) u_chop_gen0 (
    .clk      (chop_clk),
    .rst_n    (adc_rst_n),
    .ctl_frame(ctl_frame),
    .chop_en  (chop_en),
    .chop_sign(chop_sign[0])
  );

  chop_gen #(.SEED(15'h2b1d)) u_chop_gen1 (
    .clk      (chop_clk),
    .rst_n    (adc_rst_n),
    .ctl_frame(ctl_frame),
    .chop_en  (chop_en),
    .chop_sign(chop_sign[1])
  );

  chop_gen #(.SEED(15'h4c3f)) u_chop_gen2 (
    .clk      (chop_clk),
    .rst_n    (adc_rst_n),
    .ctl_frame(ctl_frame),
    .chop_en  (chop_en),
    .chop_sign(chop_sign[2])
  );

  chop_gen #(.SEED(15'h7e21)) u_chop_gen3 (
    .clk      (chop_clk),
    .rst_n    (adc_rst_n),
    .ctl_frame(ctl_frame),
    .chop_en  (chop_en),
    .chop_sign(chop_sign[3])
  );

  // LANES
  // The four lanes share every control input and run in step, so only lane 0
  // reports its output valid and its window power.
  logic [63:0]  lane_data;
  logic [47:0]  lane_power;
  logic         lane_power_valid;
  logic         lane_valid;
  // One gain reference register per lane that takes it (lanes 1 to 3), so that each stands beside its
  // lane's pins and the register-to-lane path stays short; the long wire from lane 0 comes before the
  // registers instead, where the path has a whole cycle.
  logic [47:0]  cal_ref [1:3];
  logic         cal_ref_valid [1:3];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:1]   spare_valid;
  logic [143:0] spare_power;
  logic [3:1]   spare_power_valid;
  logic [4:0]   spare_scan;
  /* verilator lint_on UNUSEDSIGNAL */

  assign spare_scan = scan_in[20:16];

  cal_lane u_lane0 (
    .clk_adc        (clk_adc),
    .rst_adc_n      (adc_rst_n),
    .adc_sample     (adc_sample[11:0]),
    .adc_sign       (adc_sign[0]),
    .ctl_frame      (ctl_frame),
    .ctl_load       (ctl_load),
    .ctl_profile    (ctl_profile),
    .bus_req        (lane_bus_req[0]),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_ack        (lane_bus_ack[0]),
    .bus_rdata      (lane_bus_rdata[31:0]),
    .bus_sweep_done (lane_sweep_done[0]),
    .cal_power      (lane_power),
    .cal_power_valid(lane_power_valid),
    .cal_busy       (lane_busy[0]),
    .cal_ref        (48'd0),
    .cal_ref_valid  (1'b0),
    .out_data       (lane_data[15:0]),
    .out_valid      (lane_valid),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  cal_lane u_lane1 (
    .clk_adc        (clk_adc),
    .rst_adc_n      (adc_rst_n),
    .adc_sample     (adc_sample[23:12]),
    .adc_sign       (adc_sign[1]),
    .ctl_frame      (ctl_frame),
    .ctl_load       (ctl_load),
    .ctl_profile    (ctl_profile),
    .bus_req        (lane_bus_req[1]),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_ack        (lane_bus_ack[1]),
    .bus_rdata      (lane_bus_rdata[63:32]),
    .bus_sweep_done (lane_sweep_done[1]),
    .cal_power      (spare_power[47:0]),
    .cal_power_valid(spare_power_valid[1]),
    .cal_busy       (lane_busy[1]),
    .cal_ref        (cal_ref[1]),
    .cal_ref_valid  (cal_ref_valid[1]),
    .out_data       (lane_data[31:16]),
    .out_valid      (spare_valid[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  cal_lane u_lane2 (
    .clk_adc        (clk_adc),
    .rst_adc_n      (adc_rst_n),
    .adc_sample     (adc_sample[35:24]),
    .adc_sign       (adc_sign[2]),
    .ctl_frame      (ctl_frame),
    .ctl_load       (ctl_load),
    .ctl_profile    (ctl_profile),
    .bus_req        (lane_bus_req[2]),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_ack        (lane_bus_ack[2]),
    .bus_rdata      (lane_bus_rdata[95:64]),
    .bus_sweep_done (lane_sweep_done[2]),
    .cal_power      (spare_power[95:48]),
    .cal_power_valid(spare_power_valid[2]),
    .cal_busy       (lane_busy[2]),
    .cal_ref        (cal_ref[2]),
    .cal_ref_valid  (cal_ref_valid[2]),
    .out_data       (lane_data[47:32]),
    .out_valid      (spare_valid[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  cal_lane u_lane3 (
    .clk_adc        (clk_adc),
    .rst_adc_n      (adc_rst_n),
    .adc_sample     (adc_sample[47:36]),
    .adc_sign       (adc_sign[3]),
    .ctl_frame      (ctl_frame),
    .ctl_load       (ctl_load),
    .ctl_profile    (ctl_profile),
    .bus_req        (lane_bus_req[3]),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_ack        (lane_bus_ack[3]),
    .bus_rdata      (lane_bus_rdata[127:96]),
    .bus_sweep_done (lane_sweep_done[3]),
    .cal_power      (spare_power[143:96]),
    .cal_power_valid(spare_power_valid[3]),
    .cal_busy       (lane_busy[3]),
    .cal_ref        (cal_ref[3]),
    .cal_ref_valid  (cal_ref_valid[3]),
    .out_data       (lane_data[63:48]),
    .out_valid      (spare_valid[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  gain_ref u_gain_ref1 (
    .clk          (pipe_clk),
    .rst_n        (adc_rst_n),
    .power        (lane_power),
    .power_valid  (lane_power_valid),
    .clear        (reference_clear),
    .cal_ref      (cal_ref[1]),
    .cal_ref_valid(cal_ref_valid[1])
  );

  gain_ref u_gain_ref2 (
    .clk          (pipe_clk),
    .rst_n        (adc_rst_n),
    .power        (lane_power),
    .power_valid  (lane_power_valid),
    .clear        (reference_clear),
    .cal_ref      (cal_ref[2]),
    .cal_ref_valid(cal_ref_valid[2])
  );

  gain_ref u_gain_ref3 (
    .clk          (pipe_clk),
    .rst_n        (adc_rst_n),
    .power        (lane_power),
    .power_valid  (lane_power_valid),
    .clear        (reference_clear),
    .cal_ref      (cal_ref[3]),
    .cal_ref_valid(cal_ref_valid[3])
  );

  // LANE CAPTURE
  // The lane outputs cross up to 1.5 mm to the strip, so they are captured on
  // VDD before the equalizer and the bypass line take them.
  logic [63:0] capture_data;
  logic        capture_valid;

  always_ff @(posedge pipe_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      capture_data <= '0;
      capture_valid <= 1'b0;
    end else begin
      capture_data <= lane_data;
      capture_valid <= lane_valid;
    end
  end

  // EQUALIZER
  logic [63:0] bypass_data;
  logic [63:0] bypass_ahead;
  logic        bypass_valid;
  logic [63:0] core_equalized;
  logic        core_writeback_req;
  logic [63:0] core_coef;
  logic        core_busy;
  logic [1:0]  core_scan;
  logic [63:0] equalized;
  logic [63:0] writeback_coef;
  logic        load_strobe;
  logic [63:0] load_coef;
  logic        writeback_ack;

  eq_bypass u_eq_bypass (
    .clk       (pipe_clk),
    .rst_n     (adc_rst_n),
    .lane_data (capture_data),
    .lane_valid(capture_valid),
    .data      (bypass_data),
    .data_ahead(bypass_ahead),
    .valid     (bypass_valid)
  );

  eq_core u_eq_core (
    .clk          (eq_clk),
    .rst_n        (eq_rst_n),
    .lane_data    (capture_data),
    .lane_valid   (capture_valid),
    .bypass_ahead (bypass_ahead),
    .eq_shift     (eq_shift),
    .eq_adapt     (eq_adapt),
    .entry_change (entry_change),
    .load         (load_strobe),
    .load_coef    (load_coef),
    .writeback_ack(writeback_ack),
    .equalized    (core_equalized),
    .writeback_req(core_writeback_req),
    .coef         (core_coef),
    .busy         (core_busy),
    .scan_out     (core_scan)
  );

  eq_clamp u_eq_clamp (
    .pass            (~eq_isolate),
    .equalized_in    (core_equalized),
    .writeback_req_in(core_writeback_req),
    .coef_in         (core_coef),
    .busy_in         (core_busy),
    .chain_in        (core_scan),
    .equalized       (equalized),
    .writeback_req   (writeback_req),
    .coef            (writeback_coef),
    .busy            (eq_busy),
    .chain           (scan_out[20:19])
  );

  eq_coef_table u_eq_coef_table (
    .clk           (table_clk),
    .rst_n         (adc_rst_n),
    .bus_req       (table_bus_req),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr[6:0]),
    .bus_wdata     (bus_wdata),
    .bus_ack       (table_bus_ack),
    .bus_rdata     (table_bus_rdata),
    .load          (eq_load),
    .active_entry  (ctl_profile),
    .load_strobe   (load_strobe),
    .load_coef     (load_coef),
    .writeback_req (writeback_req),
    .writeback_coef(writeback_coef),
    .writeback_ack (writeback_ack),
    .sweep_done    (table_sweep_done),
    .busy          (table_busy)
  );

  // OUTPUT REGISTER CLOCK
  // The output register takes a sample at the pipeline's edges where the bypass valid is high, so its
  // clock is clk_adc gated by both enables. Its enable then reaches one gate instead of 64 registers
  // along the north edge.
  logic out_clock_en;
  logic out_clk;

  assign out_clock_en = pipe_clock_en & bypass_valid;

  clock_gate u_cg_out (
    .clk        (clk_adc),
    .enable     (out_clock_en),
    .test_enable(scan_mode),
    .gated_clk  (out_clk)
  );

  out_stage u_out_stage (
    .clk         (pipe_clk),
    .data_clk    (out_clk),
    .rst_n       (adc_rst_n),
    .bypass_data (bypass_data),
    .bypass_valid(bypass_valid),
    .equalized   (equalized),
    .eq_selected (eq_selected),
    .dec_data    (dec_data),
    .dec_valid   (dec_valid)
  );

  // SCAN
  // The clk_cfg chain and the two clk_adc chains on VDD are stitched by the flow.
  assign scan_out[18:16] = 3'b000;

endmodule
