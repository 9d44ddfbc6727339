// Event counters and their crossing to APB

module top_counter_crossing (
  input  logic             clk,
  input  logic             clk_reset_n,
  input  logic             scan_en,
  input  logic             ray_accepted,
  input  logic             hit_returned,
  input  logic [2:0]       node_visits,
  input  logic [9:0]       stray_responses,
  input  logic             apb_pclk,
  input  logic             apb_reset_n,
  output logic [3:0][31:0] sample
);

  localparam int COUNTERS = 4;

  logic [COUNTERS-1:0][3:0]  event_sum;
  logic [COUNTERS-1:0][3:0]  increment;
  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0]       count_clock;
  logic [5:0]                timer;
  logic                      take;
  logic                      request;
  logic                      acknowledge_sync;
  logic [COUNTERS-1:0][31:0] snapshot;
  logic                      snapshot_clock;
  logic                      request_sync;
  logic                      acknowledge;
  logic                      handshake;
  logic                      discard;
  logic                      capture;
  logic                      sample_clock;

  // Sum events
  always_comb begin
    event_sum[0] = 4'(ray_accepted);
    event_sum[1] = 4'(hit_returned);
    event_sum[2] = 4'd0;
    for (int k = 0; k < 3; k++) begin
      event_sum[2] = event_sum[2] + 4'(node_visits[k]);
    end
    event_sum[3] = 4'd0;
    for (int s = 0; s < 10; s++) begin
      event_sum[3] = event_sum[3] + 4'(stray_responses[s]);
    end
  end

  // Register the sums
  always_ff @(posedge clk) begin
    if (!clk_reset_n) begin
      increment <= '0;
    end else begin
      increment <= event_sum;
    end
  end

  // Counters, clocked only on an event or in reset
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    clock_gate u_gate (
      .clk      (clk),
      .enable   ((increment[i] != 4'd0) | !clk_reset_n),
      .scan_en  (scan_en),
      .gated_clk(count_clock[i])
    );

    logic [31:0] value;

    always_ff @(posedge count_clock[i]) begin
      if (!clk_reset_n) begin
        value <= 32'd0;
      end else begin
        value <= value + 32'(increment[i]);
      end
    end

    assign count[i] = value;
  end

  // Sample every 64 cycles once the previous handshake has closed
  assign take = (timer == 6'd63) & !request & !acknowledge_sync;

  sync_2ff #(
    .WIDTH(1)
  ) u_clk_sync (
    .clk(clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  always_ff @(posedge clk) begin
    if (!clk_reset_n) begin
      timer   <= 6'd0;
      request <= 1'b0;
    end else begin
      if (take) begin
        timer <= 6'd0;
      end else if (timer != 6'd63) begin
        timer <= timer + 6'd1;
      end
      if (take) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  // Snapshot, held while the request is up.
  // Its gate has no reset term, so a clk reset never changes a sample under capture.
  clock_gate u_snapshot_gate (
    .clk      (clk),
    .enable   (take),
    .scan_en  (scan_en),
    .gated_clk(snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot <= count;
  end

  // Capture the sample in the APB domain
  sync_2ff #(
    .WIDTH(1)
  ) u_apb_sync (
    .clk(apb_pclk),
    .d  (request),
    .q  (request_sync)
  );

  assign handshake = request_sync & !acknowledge;

  // Close a request left up across an APB reset without taking its sample.
  // Its snapshot can predate the reset, which clears the acknowledge that the clk side still waits for.
  assign capture = handshake & !discard;

  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      acknowledge <= 1'b0;
      discard     <= 1'b1;
    end else begin
      if (handshake) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
      if (!request_sync) begin
        discard <= 1'b0;
      end
    end
  end

  clock_gate u_sample_gate (
    .clk      (apb_pclk),
    .enable   (capture | !apb_reset_n),
    .scan_en  (scan_en),
    .gated_clk(sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    if (!apb_reset_n) begin
      sample <= '0;
    end else begin
      sample <= snapshot;
    end
  end

endmodule
