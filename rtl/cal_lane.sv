// Lane partition: offset and gain correction of one sub-ADC with its calibration.
module cal_lane #(
  parameter int LAGS = 8
) (
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic [11:0] adc_sample,
  input  logic        adc_sign,
  input  logic        ctl_frame,
  input  logic        ctl_load,
  input  logic [5:0]  ctl_profile,
  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [8:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic        bus_sweep_done,
  output logic [47:0] cal_power,
  output logic        cal_power_valid,
  output logic        cal_busy,
  input  logic [47:0] cal_ref,
  input  logic        cal_ref_valid,
  output logic [15:0] out_data,
  output logic        out_valid,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic data_clk;
  logic bus_clk;

  logic [11:0] sample;
  logic        sample_valid;
  logic [31:0] sign_history;
  logic        load;
  logic [5:0]  load_profile;

  logic [23:0] work_offset;
  logic [15:0] work_gain;
  logic [4:0]  work_lag;

  logic        correct_busy;
  logic        accumulator_busy;
  logic        update_busy;
  logic        window_end;
  logic        window_full;
  logic [47:0] offset_window;
  logic [47:0] power_window;
  logic [5:0]  step;
  logic [4:0]  peak_index;
  logic [25:0] peak_magnitude;
  logic [25:0] next_magnitude;
  logic [4:0]  peak_lag;
  logic [25:0] peak_mag;
  logic [25:0] peak_next;
  logic [15:0] fresh_windows;
  logic        writeback_soon;
  logic        writeback;

  logic        sweep_active;
  logic        reload;
  logic [4:0]  load_step;
  logic        restart;
  logic        work_load;
  logic [44:0] work_word;
  logic        access_start;
  logic        access_done;
  logic [31:0] access_rdata;

  logic [3:0]  offset_shift;
  logic [3:0]  gain_shift;
  logic [2:0]  lag_base;
  logic        offset_enable;
  logic        gain_enable;
  logic        lag_enable;
  logic [23:0] lag_margin;

  assign bus_sweep_done = ~sweep_active;
  // High from E + 1 to the write-back in cycle E + 32, so that the top ends no frame before it.
  assign cal_busy = update_busy;
  assign scan_out = '0;

  // CLOCK GATE ENABLES
  // Each enable is registered on the free-running clock beside its gate. A condition seen in
  // cycle t opens the gate for the edge that ends cycle t + 1, which covers every stage that
  // is busy in cycle t + 1. Both gates stay open during reset, so a simulator that misses the
  // first reset edge still clears the gated registers at a clock edge.
  logic data_enable;
  logic bus_enable;

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      data_enable <= 1'b1;
      bus_enable <= 1'b1;
    end else begin
      data_enable <= ctl_frame | sample_valid | load | reload | (|load_step)
                   | correct_busy | accumulator_busy | update_busy;
      bus_enable <= bus_req | ctl_load | load | reload | (|load_step)
                  | sweep_active | writeback_soon;
    end
  end

  clock_gate u_cg_data (
    .clk         (clk_adc),
    .enable      (data_enable),
    .test_enable (scan_mode),
    .gated_clk   (data_clk)
  );

  clock_gate u_cg_bus (
    .clk         (clk_adc),
    .enable      (bus_enable),
    .test_enable (scan_mode),
    .gated_clk   (bus_clk)
  );

  // DATAPATH
  lane_input u_input (
    .clk          (clk_adc),
    .rst_n        (rst_adc_n),
    .adc_sample   (adc_sample),
    .adc_sign     (adc_sign),
    .ctl_frame    (ctl_frame),
    .ctl_load     (ctl_load),
    .ctl_profile  (ctl_profile),
    .sample       (sample),
    .sample_valid (sample_valid),
    .sign_history (sign_history),
    .load         (load),
    .load_profile (load_profile)
  );

  lane_correct u_correct (
    .clk          (data_clk),
    .rst_n        (rst_adc_n),
    .sample       (sample),
    .sample_valid (sample_valid),
    .sign_history (sign_history),
    .work_offset  (work_offset[23:8]),
    .work_gain    (work_gain),
    .work_lag     (work_lag),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .busy         (correct_busy)
  );

  // CALIBRATION
  lane_correlator #(
    .LAGS (LAGS)
  ) u_correlator (
    .clk            (data_clk),
    .rst_n          (rst_adc_n),
    .restart        (restart),
    .sample         (sample),
    .sample_valid   (sample_valid),
    .sign_history   (sign_history),
    .lag_base       (lag_base),
    .window_end     (window_end),
    .step           (step),
    .peak_index     (peak_index),
    .peak_magnitude (peak_magnitude),
    .next_magnitude (next_magnitude)
  );

  lane_accumulator u_accumulator (
    .clk           (data_clk),
    .rst_n         (rst_adc_n),
    .restart       (restart),
    .sample        (sample),
    .sample_valid  (sample_valid),
    .out_data      (out_data),
    .window_end    (window_end),
    .window_full   (window_full),
    .offset_window (offset_window),
    .power_window  (power_window),
    .busy          (accumulator_busy)
  );

  lane_update u_update (
    .clk             (data_clk),
    .rst_n           (rst_adc_n),
    .restart         (restart),
    .window_end      (window_end),
    .offset_window   (offset_window),
    .power_window    (power_window),
    .peak_index      (peak_index),
    .peak_magnitude  (peak_magnitude),
    .next_magnitude  (next_magnitude),
    .offset_shift    (offset_shift),
    .gain_shift      (gain_shift),
    .lag_base        (lag_base),
    .offset_enable   (offset_enable),
    .gain_enable     (gain_enable),
    .lag_enable      (lag_enable),
    .lag_margin      (lag_margin),
    .cal_ref         (cal_ref),
    .cal_ref_valid   (cal_ref_valid),
    .load            (work_load),
    .load_word       (work_word),
    .step            (step),
    .work_offset     (work_offset),
    .work_gain       (work_gain),
    .work_lag        (work_lag),
    .win_power       (cal_power),
    .cal_power_valid (cal_power_valid),
    .peak_lag        (peak_lag),
    .peak_mag        (peak_mag),
    .peak_next       (peak_next),
    .fresh_windows   (fresh_windows),
    .writeback_soon  (writeback_soon),
    .writeback       (writeback),
    .busy            (update_busy)
  );

  // TABLE AND REGISTERS
  lane_table u_table (
    .clk          (bus_clk),
    .rst_n        (rst_adc_n),
    .load         (load),
    .load_profile (load_profile),
    .access_start (access_start),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr[6:0]),
    .bus_wdata    (bus_wdata),
    .writeback    (writeback),
    .work_offset  (work_offset),
    .work_gain    (work_gain),
    .work_lag     (work_lag),
    .sweep_active (sweep_active),
    .reload       (reload),
    .load_step    (load_step),
    .restart      (restart),
    .work_load    (work_load),
    .work_word    (work_word),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  lane_regs u_regs (
    .clk           (bus_clk),
    .rst_n         (rst_adc_n),
    .bus_req       (bus_req),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata[23:0]),
    .bus_ack       (bus_ack),
    .bus_rdata     (bus_rdata),
    .access_start  (access_start),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .work_lag      (work_lag),
    .window_full   (window_full),
    .fresh_windows (fresh_windows),
    .work_offset   (work_offset),
    .work_gain     (work_gain),
    .peak_lag      (peak_lag),
    .peak_mag      (peak_mag),
    .peak_next     (peak_next),
    .win_power     (cal_power),
    .offset_shift  (offset_shift),
    .gain_shift    (gain_shift),
    .lag_base      (lag_base),
    .offset_enable (offset_enable),
    .gain_enable   (gain_enable),
    .lag_enable    (lag_enable),
    .lag_margin    (lag_margin)
  );

endmodule
