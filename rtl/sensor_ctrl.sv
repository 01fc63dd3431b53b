// Thermal sensor enable, clock gate and sample capture in the ts_clk domain.
module sensor_ctrl (
  input  logic ts_clk,
  input  logic ts_rst_n,
  input  logic test_mode,
  input  logic en_cfg,
  input  logic sel_cfg,
  output logic sensor_gclk,
  output logic sensor_en,
  output logic sensor_sel,
  input  logic sensor_valid,
  input  logic [9:0] sensor_code,
  output logic sample_valid,
  output logic sample_sel,
  output logic [9:0] sample_code
);

  logic en_synced;
  logic sel_synced;
  logic en_delay1;
  logic en_delay2;
  logic gate_enable;
  logic sel_delay;
  logic conversion_sel;

  // APB SETTINGS
  sync_bit u_en_sync (
    .clk(ts_clk),
    .d(en_cfg),
    .q(en_synced)
  );

  sync_bit u_sel_sync (
    .clk(ts_clk),
    .d(sel_cfg),
    .q(sel_synced)
  );

  always_ff @(posedge ts_clk) begin
    if (!ts_rst_n) begin
      sensor_en <= 1'b0;
      sensor_sel <= 1'b0;
    end else begin
      sensor_en <= en_synced;
      sensor_sel <= sel_synced;
    end
  end

  // SENSOR CLOCK GATE
  // The delay line has no reset, so a reset in mid-conversion still gives the sensor the two
  // edges that sample its disable. The test pin is tied low to keep the shift clock out.
  always_ff @(posedge ts_clk) begin
    en_delay1 <= sensor_en;
    en_delay2 <= en_delay1;
  end

  assign gate_enable = (sensor_en || en_delay2) && !test_mode;

  clock_gate u_sensor_gate (
    .clk(ts_clk),
    .enable(gate_enable),
    .test_enable(1'b0),
    .gclk(sensor_gclk)
  );

  // CONVERSION CHANNEL
  // The sensor samples sel at the edge that starts a conversion: the first edge with en high,
  // and the edge that launches each strobe. The strobe is seen here one edge later.
  always_ff @(posedge ts_clk) begin
    sel_delay <= sensor_sel;
    if (sensor_en && !en_delay1) begin
      conversion_sel <= sensor_sel;
    end else if (sensor_valid) begin
      conversion_sel <= sel_delay;
    end
  end

  // CAPTURE
  always_ff @(posedge ts_clk) begin
    if (!ts_rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= sensor_valid;
    end
  end

  always_ff @(posedge ts_clk) begin
    if (sensor_valid) begin
      sample_sel <= conversion_sel;
      sample_code <= sensor_code;
    end
  end

endmodule
