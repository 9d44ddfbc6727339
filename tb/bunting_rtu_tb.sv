// Bunting-RTU top-level testbench

module bunting_rtu_tb;

  // Clocks
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_PHASE_NS = 3.37;

  // Reset widths, above the specification's minimum of 8 and 4 cycles. At
  // power-up the outputs are judged only once the minimum width has passed.
  localparam int MINIMUM_CORE_RESET = 8;
  localparam int MINIMUM_APB_RESET = 4;
  localparam int CORE_RESET_CYCLES = 12;
  localparam int APB_RESET_CYCLES = 6;

  // A core reset long enough for STATUS to show it over APB
  localparam int CORE_RESET_LONG_CYCLES = 300;

  // Sampled edges after a reset is released in which no port may accept a
  // transfer: two synchronizer stages, then the edge in which the ready
  // register leaves its reset value.
  localparam int SYNC_EDGES = 3;

  // Port turnaround of an uncontended internal result: clk edges from the
  // result accepted at pipeK_rsp to its nearest child accepted at pipeK_req.
  // The partition may take 8 cycles from its node_rsp edge register. The top
  // adds its result edge register, the far-end registers of the node_rsp and
  // node_req links, the pipe request register and the transfer edge.
  localparam int PARTITION_TURNAROUND = 8;
  localparam int TOP_TURNAROUND = 5;
  localparam int TURNAROUND_LIMIT = PARTITION_TURNAROUND + TOP_TURNAROUND;

  // Sustained rate of the workload: 2.8 G/s at 937.5 MHz
  localparam int VISITS_PER_KCYCLE_LIMIT = 2987;

  // Watchdogs
  localparam int RAY_WATCHDOG_BASE = 3000;
  localparam int RAY_WATCHDOG_PER_REQUEST = 600;
  localparam longint RUN_WATCHDOG_CYCLES = 150000;
  localparam int PROGRESS_INTERVAL = 2000;
  localparam int DRAIN_LIMIT_CYCLES = 60000;

  // Counter sample age bound: 64 clk cycles plus 6 apb_pclk cycles
  localparam int COUNTER_SAMPLE_CYCLES = 64;
  localparam int COUNTER_SAMPLE_APB_CYCLES = 6;

  // Counter samples across APB resets: resets, reads after each, and the
  // clk edges of node request counts kept for dating a value read back
  localparam int COUNTER_RESETS = 30;
  localparam int COUNTER_READS = 12;
  localparam int COUNTER_PIPE_LATENCY = 10;
  localparam int COUNTER_HISTORY_EDGES = 2048;
  localparam int COUNTER_SOURCE_DEPTH = 96;

  // Configuration resent after rst_n, cleared mask after apb_presetn
  localparam int RESEND_APB_CYCLES = 16;
  localparam int MASK_CLEAR_APB_CYCLES = 10;

  // Register map
  localparam logic [11:0] ADDRESS_ENABLE = 12'h000;
  localparam logic [11:0] ADDRESS_TLAS_ROOT = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_RAYS_ACCEPTED = 12'h010;
  localparam logic [11:0] ADDRESS_HITS_RETURNED = 12'h014;
  localparam logic [11:0] ADDRESS_NODE_VISITS = 12'h018;
  localparam logic [11:0] ADDRESS_STRAY_RESPONSES = 12'h01C;
  localparam logic [31:0] ENABLE_RESET = 32'h0000_003F;
  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_ROOT_PENDING = 1;
  localparam int STATUS_CONFIG_BUSY = 2;

  // Test data
  localparam string CASE_DIRECTORY = "tests/cases";
  localparam int RAY_CAPACITY = 8192;

  // Ray slots of the block, six partitions of 48
  localparam int PARTITION_SLOTS = 48;
  localparam int BLOCK_SLOTS = 6 * PARTITION_SLOTS;

  // Ray ids of the copies that fill every slot, which run with no other ray
  localparam logic [15:0] COPY_ID_BASE = 16'hE000;

  // Cycles that held results of copies wait, long enough for every copy to reach that result
  localparam int COPY_HOLD_CYCLES = 400;

  // Take rate of four-child results while no pop can take a stack bank. Each
  // such result reserves two frames a bank while it is in the event pipeline,
  // and a result is taken only while the queue and those reservations come to
  // at most two frames a bank, so the partition takes two every five cycles.
  // The first results of a burst fill the top's result queues and meet the
  // pops made with the credits in hand, so only the last ones are timed.
  localparam int WIDE_TIMED = 20;
  localparam int WIDE_LIMIT_CYCLES = WIDE_TIMED * 5 / 2 + 2;

  // Result kinds
  localparam logic [1:0] KIND_INTERNAL = 2'd0;
  localparam logic [1:0] KIND_PRIMITIVE_HIT = 2'd1;

  // Clocks and resets
  real  period_ns;
  logic clk;
  logic apb_pclk;
  logic rst_n;
  logic apb_presetn;

  // Ray and hit ports
  logic         ray_in_valid;
  logic         ray_in_ready;
  logic [255:0] ray_in_data;
  logic         hit_out_valid;
  logic         hit_out_ready;
  logic [127:0] hit_out_data;

  // Pipe ports
  logic         pipe_req_valid [3];
  logic         pipe_req_ready [3];
  logic [287:0] pipe_req_data  [3];
  logic         pipe_rsp_valid [3];
  logic         pipe_rsp_ready [3];
  logic [95:0]  pipe_rsp_data  [3];

  // Transform ports
  logic         transform_req_valid;
  logic         transform_req_ready;
  logic [287:0] transform_req_data;
  logic         transform_rsp_valid;
  logic         transform_rsp_ready;
  logic [255:0] transform_rsp_data;

  // APB ports
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Test ports
  logic        scan_en;
  logic [28:0] scan_in;
  logic [28:0] scan_out;

  // Model controls
  int           pipe_latency_min;
  int           pipe_latency_max;
  int           pipe_stall_percent;
  logic         pipe_hold;
  logic [3:0]   pipe_hold_kinds;
  logic         pipe_inject_valid [3];
  logic [95:0]  pipe_inject_data  [3];
  int           transform_latency_min;
  int           transform_latency_max;
  int           transform_stall_percent;
  logic         transform_hold;
  logic         transform_inject_valid;
  logic [255:0] transform_inject_data;
  logic         source_enable;
  int           source_gap_percent;
  int           source_flight_limit;
  int           source_pending;
  int           hit_stall_percent;

  // Design under test
  bunting_rtu dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .apb_pclk           (apb_pclk),
    .apb_presetn        (apb_presetn),
    .ray_in_valid       (ray_in_valid),
    .ray_in_ready       (ray_in_ready),
    .ray_in_data        (ray_in_data),
    .hit_out_valid      (hit_out_valid),
    .hit_out_ready      (hit_out_ready),
    .hit_out_data       (hit_out_data),
    .pipe0_req_valid    (pipe_req_valid[0]),
    .pipe0_req_ready    (pipe_req_ready[0]),
    .pipe0_req_data     (pipe_req_data[0]),
    .pipe0_rsp_valid    (pipe_rsp_valid[0]),
    .pipe0_rsp_ready    (pipe_rsp_ready[0]),
    .pipe0_rsp_data     (pipe_rsp_data[0]),
    .pipe1_req_valid    (pipe_req_valid[1]),
    .pipe1_req_ready    (pipe_req_ready[1]),
    .pipe1_req_data     (pipe_req_data[1]),
    .pipe1_rsp_valid    (pipe_rsp_valid[1]),
    .pipe1_rsp_ready    (pipe_rsp_ready[1]),
    .pipe1_rsp_data     (pipe_rsp_data[1]),
    .pipe2_req_valid    (pipe_req_valid[2]),
    .pipe2_req_ready    (pipe_req_ready[2]),
    .pipe2_req_data     (pipe_req_data[2]),
    .pipe2_rsp_valid    (pipe_rsp_valid[2]),
    .pipe2_rsp_ready    (pipe_rsp_ready[2]),
    .pipe2_rsp_data     (pipe_rsp_data[2]),
    .transform_req_valid(transform_req_valid),
    .transform_req_ready(transform_req_ready),
    .transform_req_data (transform_req_data),
    .transform_rsp_valid(transform_rsp_valid),
    .transform_rsp_ready(transform_rsp_ready),
    .transform_rsp_data (transform_rsp_data),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Run state
  string  test_name;
  longint cycle;
  longint run_cycle_limit;

  // Scene under load
  logic [31:0]  scene_info     [8];
  logic [255:0] scene_rays     [RAY_CAPACITY];
  logic [159:0] scene_expected [RAY_CAPACITY];
  int           scene_count;

  // Rays queued at the source, in sending order
  logic [255:0] queued_ray      [$];
  logic [159:0] queued_expected [$];
  logic [31:0]  queued_root     [$];

  // Rays in flight, by ray id
  logic         ray_active     [65536];
  logic         ray_dropped    [65536];
  logic [159:0] ray_expected   [65536];
  logic [191:0] ray_world      [65536];
  logic [191:0] ray_object     [65536];
  logic         ray_has_object [65536];
  logic [31:0]  ray_t_max      [65536];
  logic [31:0]  ray_root       [65536];
  logic [5:0]   ray_mask       [65536];
  logic         ray_bound      [65536];
  logic [8:0]   ray_tag        [65536];
  longint       ray_start      [65536];
  int           ray_nodes      [65536];
  int           ray_transforms [65536];
  int           flight_ids     [$];
  int           unbound_ids    [$];
  int           rays_in_flight;
  logic [31:0]  flight_root;

  // Slots, by tag {partition, slot}
  logic         tag_bound            [512];
  int           tag_ray              [512];
  logic         tag_node_outstanding [512];
  logic         tag_transform_outstanding [512];
  longint       tag_result_cycle     [512];
  logic         tag_result_internal  [512];
  logic [31:0]  tag_child_base       [512];
  logic [3:0]   tag_child_mask       [512];
  int           partition_rays       [6];

  // Totals
  int rays_accepted;
  int hits_returned;
  int node_requests;
  int transform_requests;
  int strays_injected;
  int strays_seen;
  int rays_dropped;

  // Expectations set by the scenario
  logic [5:0]  allowed_mask;
  logic [31:0] current_root;
  logic        quiet_allowed;
  logic        dispatch_held;
  logic        dispatch_stopped;

  // Counter values at the last core reset
  int base_rays_accepted;
  int base_hits_returned;
  int base_node_requests;
  int base_strays_seen;

  // Directed stray responses, one a cycle. The tag and copy counts are
  // variables so that Verilator does not unroll the loops over them.
  int           tag_count;
  int           copy_count;
  int           inject_port [$];
  logic [255:0] inject_word [$];
  int           strays_on_transform;
  int           strays_on_blas;
  logic         tag_blas_stray [512];

  // Results timed at the pipe ports in a burst
  logic   wide_timing;
  int     wide_taken;
  int     wide_four;
  longint wide_cycle [PARTITION_SLOTS];

  // Turnaround
  longint last_noisy_cycle;
  int     turnaround_checks;
  int     turnaround_worst;

  // Throughput window
  logic   window_open;
  longint window_start_cycle;
  longint window_end_cycle;
  realtime window_start_time;
  realtime window_end_time;
  int     window_requests;
  int     window_refused;
  int     window_held;
  int     window_rate;

  // Reset tracking, clk domain
  int   core_reset_edges;
  int   core_release_edges;
  logic core_reset_seen;
  logic core_blocked;
  logic core_checks_on;

  // Reset tracking, APB domain
  int   apb_reset_edges;
  int   apb_release_edges;
  logic apb_reset_seen;
  logic apb_blocked;
  logic apb_checks_on;
  logic apb_access_sampled;

  // Node request count at each recent clk edge, and the start of the last APB setup phase
  logic [31:0] history_count [COUNTER_HISTORY_EDGES];
  realtime     history_time  [COUNTER_HISTORY_EDGES];
  longint      history_edges;
  realtime     clk_edge_time;
  realtime     apb_setup_time;

  // Reads of NODE_VISITS after APB resets
  int      fresh_rays;
  int      counter_reads;
  int      counter_zero_reads;
  int      counter_stale_reads;
  realtime counter_oldest_age;
  realtime counter_widest_span;
  realtime counter_latest_zero;
  realtime counter_latest_zero_fall;

  // Previous edge, for the hold checks
  logic         held_stall [5];
  logic [287:0] held_data  [5];

  // Intersection pipes
  for (genvar k = 0; k < 3; k++) begin : g_pipe
    bench_pipe u_pipe (
      .clk          (clk),
      .rst_n        (rst_n),
      .latency_min  (pipe_latency_min),
      .latency_max  (pipe_latency_max),
      .stall_percent(pipe_stall_percent),
      .hold         (pipe_hold),
      .hold_kinds   (pipe_hold_kinds),
      .inject_valid (pipe_inject_valid[k]),
      .inject_data  (pipe_inject_data[k]),
      .req_valid    (pipe_req_valid[k]),
      .req_ready    (pipe_req_ready[k]),
      .req_data     (pipe_req_data[k]),
      .rsp_valid    (pipe_rsp_valid[k]),
      .rsp_ready    (pipe_rsp_ready[k]),
      .rsp_data     (pipe_rsp_data[k])
    );
  end

  // Transform unit
  bench_transform u_transform (
    .clk           (clk),
    .rst_n         (rst_n),
    .latency_min   (transform_latency_min),
    .latency_max   (transform_latency_max),
    .stall_percent (transform_stall_percent),
    .hold          (pipe_hold),
    .hold_responses(transform_hold),
    .inject_valid  (transform_inject_valid),
    .inject_data   (transform_inject_data),
    .req_valid     (transform_req_valid),
    .req_ready     (transform_req_ready),
    .req_data      (transform_req_data),
    .rsp_valid     (transform_rsp_valid),
    .rsp_ready     (transform_rsp_ready),
    .rsp_data      (transform_rsp_data)
  );

  // Shader side
  bench_ray_source u_source (
    .clk         (clk),
    .enable      (source_enable),
    .gap_percent (source_gap_percent),
    .flight_limit(source_flight_limit),
    .in_flight   (rays_in_flight),
    .ray_valid   (ray_in_valid),
    .ray_ready   (ray_in_ready),
    .ray_data    (ray_in_data),
    .pending     (source_pending)
  );

  bench_hit_sink u_sink (
    .clk          (clk),
    .stall_percent(hit_stall_percent),
    .hit_ready    (hit_out_ready)
  );

  // Register master
  bench_apb_master u_apb (
    .pclk   (apb_pclk),
    .psel   (apb_psel),
    .penable(apb_penable),
    .pwrite (apb_pwrite),
    .paddr  (apb_paddr),
    .pwdata (apb_pwdata),
    .prdata (apb_prdata),
    .pready (apb_pready),
    .pslverr(apb_pslverr)
  );

  // Ray whose transfers are printed, from +trace_ray=ID
  int trace_ray;

  // Failure report; +keep_going lists every failure before the run ends
  logic keep_going;
  int   failures;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $time);
    failures++;
    if (!keep_going || failures >= 2000)
      $error("%s", reason);
  endfunction

  // Clock generation
  initial begin
    period_ns = 1.06667;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns * 0.5 * 1ns) clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #(APB_PHASE_NS * 1ns);
    forever #(APB_PERIOD_NS * 0.5 * 1ns) apb_pclk = ~apb_pclk;
  end

  // Design assertions wait for the first reset
  // The gate-level runs of sign-off start every register from a random value (and from all ones). The
  // RTL's assertions judge whenever their reset register reads 0, and that register keeps its random
  // start until the first clock edges with rst_n low have reached it through the top's and the
  // partition's reset synchronizers; at the first edge such a start failed them. They are therefore
  // off for the first CORE_RESET_CYCLES edges, during which power_up holds rst_n low.
  initial begin
    $assertoff(0);
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    $asserton(0);
  end

  // Bench state at time zero
  initial begin
    rst_n                   = 1'b0;
    apb_presetn             = 1'b0;
    scan_en                 = 1'b0;
    scan_in                 = '0;
    pipe_latency_min        = 4;
    pipe_latency_max        = 20;
    pipe_stall_percent      = 0;
    pipe_hold               = 1'b0;
    pipe_hold_kinds         = 4'h0;
    transform_latency_min   = 8;
    transform_latency_max   = 30;
    transform_stall_percent = 0;
    transform_hold          = 1'b0;
    transform_inject_valid  = 1'b0;
    transform_inject_data   = '0;
    source_enable           = 1'b0;
    source_gap_percent      = 0;
    source_flight_limit     = 1 << 20;
    hit_stall_percent       = 0;
    for (int k = 0; k < 3; k++) begin
      pipe_inject_valid[k] = 1'b0;
      pipe_inject_data[k]  = '0;
    end
    for (int i = 0; i < 65536; i++) begin
      ray_active[i]  = 1'b0;
      ray_dropped[i] = 1'b0;
      ray_bound[i]   = 1'b0;
    end
    for (int t = 0; t < 512; t++) begin
      tag_bound[t]                 = 1'b0;
      tag_node_outstanding[t]      = 1'b0;
      tag_transform_outstanding[t] = 1'b0;
      tag_result_internal[t]       = 1'b0;
      tag_blas_stray[t]            = 1'b0;
    end
    for (int p = 0; p < 6; p++)
      partition_rays[p] = 0;
    for (int j = 0; j < 5; j++) begin
      held_stall[j] = 1'b0;
      held_data[j]  = '0;
    end
    cycle              = 0;
    run_cycle_limit    = RUN_WATCHDOG_CYCLES;
    rays_in_flight     = 0;
    flight_root        = '0;
    rays_accepted      = 0;
    hits_returned      = 0;
    node_requests      = 0;
    transform_requests = 0;
    strays_injected    = 0;
    strays_seen        = 0;
    strays_on_transform = 0;
    strays_on_blas     = 0;
    wide_timing        = 1'b0;
    wide_taken         = 0;
    wide_four          = 0;
    tag_count          = 512;
    copy_count         = BLOCK_SLOTS;
    rays_dropped       = 0;
    allowed_mask       = 6'h3F;
    current_root       = '0;
    quiet_allowed      = 1'b1;
    dispatch_held      = 1'b0;
    dispatch_stopped   = 1'b0;
    base_rays_accepted = 0;
    base_hits_returned = 0;
    base_node_requests = 0;
    base_strays_seen   = 0;
    last_noisy_cycle   = 0;
    turnaround_checks  = 0;
    turnaround_worst   = 0;
    window_open        = 1'b0;
    window_requests    = 0;
    window_start_cycle = 0;
    window_end_cycle   = 0;
    core_reset_edges   = 0;
    core_release_edges = 0;
    core_reset_seen    = 1'b0;
    core_blocked       = 1'b0;
    core_checks_on     = 1'b0;
    apb_reset_edges    = 0;
    apb_release_edges  = 0;
    apb_reset_seen     = 1'b0;
    apb_blocked        = 1'b0;
    apb_checks_on      = 1'b0;
    apb_access_sampled = 1'b0;
    history_edges      = 0;
    clk_edge_time      = 0;
    apb_setup_time     = 0;
    fresh_rays               = 0;
    counter_reads            = 0;
    counter_zero_reads       = 0;
    counter_stale_reads      = 0;
    counter_oldest_age       = 0;
    counter_widest_span      = 0;
    counter_latest_zero      = 0;
    counter_latest_zero_fall = 0;
  end

  // Port monitor, clk domain

  // Release the slot of a returned ray
  function automatic void release_ray(input int id);
    ray_active[id] = 1'b0;
    rays_in_flight--;
    foreach (flight_ids[i]) begin
      if (flight_ids[i] == id) begin
        flight_ids.delete(i);
        break;
      end
    end
    foreach (unbound_ids[i]) begin
      if (unbound_ids[i] == id) begin
        unbound_ids.delete(i);
        break;
      end
    end
    if (ray_bound[id]) begin
      tag_bound[ray_tag[id]] = 1'b0;
      partition_rays[ray_tag[id][8:6]]--;
      ray_bound[id] = 1'b0;
    end
  endfunction

  // Take a ray at ray_in
  function automatic void accept_ray(input logic [255:0] data);
    int id;
    if (queued_ray.size() == 0) begin
      fail("ray accepted at ray_in that the source never offered");
      return;
    end
    if (data[239:0] != queued_ray[0][239:0])
      fail($sformatf("ray_in data 0x%064h is not the offered ray 0x%064h", data, queued_ray[0]));
    id = int'(data[239:224]);
    if (ray_active[id])
      fail($sformatf("ray id 0x%04h accepted while a ray of that id is in flight", id));

    // Every ray in flight walks one tree
    if (rays_in_flight > 0 && queued_root[0] != flight_root)
      fail($sformatf("ray 0x%04h for root 0x%08h accepted while rays of root 0x%08h are in flight",
                     id, queued_root[0], flight_root));
    if (dispatch_held)
      fail($sformatf("ray 0x%04h accepted while a TLAS root change is pending", id));
    if (dispatch_stopped)
      fail($sformatf("ray 0x%04h accepted after an APB reset cleared the enable mask", id));

    // Record the ray
    flight_root         = queued_root[0];
    ray_active[id]      = 1'b1;
    ray_dropped[id]     = 1'b0;
    ray_expected[id]    = queued_expected[0];
    ray_world[id]       = data[191:0];
    ray_t_max[id]       = data[223:192];
    ray_root[id]        = queued_root[0];
    ray_mask[id]        = allowed_mask;
    ray_bound[id]       = 1'b0;
    ray_has_object[id]  = 1'b0;
    ray_start[id]       = cycle;
    ray_nodes[id]       = 0;
    ray_transforms[id]  = 0;
    flight_ids.push_back(id);
    unbound_ids.push_back(id);
    rays_in_flight++;
    rays_accepted++;
    void'(queued_ray.pop_front());
    void'(queued_expected.pop_front());
    void'(queued_root.pop_front());
  endfunction

  // Tie a slot to the ray whose first request it sends
  function automatic int bind_ray(input logic [287:0] data);
    logic [8:0]  tag;
    logic [31:0] address;
    logic [2:0]  partition;
    int id;
    tag       = data[8:0];
    partition = tag[8:6];
    address   = data[40:9];
    id        = -1;
    foreach (unbound_ids[i]) begin
      int candidate;
      candidate = unbound_ids[i];
      if (id < 0 && ray_world[candidate] == {data[232:137], data[136:41]}
          && ray_t_max[candidate] == data[264:233]) begin
        id = candidate;
        unbound_ids.delete(i);
        break;
      end
    end
    if (id < 0) begin
      fail($sformatf("node request on free slot %0d.%0d matches no ray in flight: 0x%072h",
                     partition, tag[5:0], data));
      return -1;
    end

    // Check the first request of the ray
    if (address != ray_root[id] || data[277] != 1'b0)
      fail($sformatf("ray 0x%04h starts at node 0x%08h level %0d, expected TLAS root 0x%08h",
                     id, address, data[277], ray_root[id]));
    if (!ray_mask[id][partition])
      fail($sformatf("ray 0x%04h placed in partition %0d, enable mask 0x%02h",
                     id, partition, ray_mask[id]));
    ray_bound[id]  = 1'b1;
    ray_tag[id]    = tag;
    tag_bound[tag] = 1'b1;
    tag_ray[tag]   = id;
    tag_result_internal[tag] = 1'b0;
    tag_blas_stray[tag]      = 1'b0;
    partition_rays[partition]++;
    return id;
  endfunction

  // Check a node request at pipe k
  function automatic void node_request(input int k, input logic [287:0] data);
    logic [8:0]  tag;
    logic [31:0] address;
    logic [31:0] offset;
    int id;
    int turnaround;
    tag     = data[8:0];
    address = data[40:9];
    node_requests++;
    if (window_open)
      window_requests++;

    if (tag[8:6] > 3'd5) begin
      fail($sformatf("pipe%0d request carries partition %0d", k, tag[8:6]));
      return;
    end
    if (tag_node_outstanding[tag] || tag_transform_outstanding[tag])
      fail($sformatf("pipe%0d request for slot %0d.%0d while it has a request outstanding",
                     k, tag[8:6], tag[5:0]));

    // Find the ray
    if (tag_bound[tag])
      id = tag_ray[tag];
    else
      id = bind_ray(data);
    if (id < 0)
      return;

    // Check the ray fields of the request
    if (data[264:233] != ray_t_max[id])
      fail($sformatf("pipe%0d request of ray 0x%04h carries t_max 0x%08h, expected 0x%08h",
                     k, id, data[264:233], ray_t_max[id]));
    if (data[277] == 1'b0 && {data[232:137], data[136:41]} != ray_world[id])
      fail($sformatf("pipe%0d TLAS request of ray 0x%04h does not carry the world ray", k, id));
    if (data[277] == 1'b1 && (!ray_has_object[id] || {data[232:137], data[136:41]} != ray_object[id]))
      fail($sformatf("pipe%0d BLAS request of ray 0x%04h does not carry the object ray", k, id));

    // Check the turnaround of an uncontended internal result
    offset = address - tag_child_base[tag];
    if (tag_result_internal[tag] && offset < 4 && tag_child_mask[tag][offset[1:0]]
        && last_noisy_cycle < tag_result_cycle[tag]) begin
      turnaround = int'(cycle - tag_result_cycle[tag]);
      turnaround_checks++;
      if (turnaround > turnaround_worst)
        turnaround_worst = turnaround;
      if (turnaround > TURNAROUND_LIMIT)
        fail($sformatf("turnaround of slot %0d.%0d is %0d cycles from pipe result to pipe%0d request, limit %0d",
                       tag[8:6], tag[5:0], turnaround, k, TURNAROUND_LIMIT));
    end
    tag_result_internal[tag]  = 1'b0;
    tag_node_outstanding[tag] = 1'b1;
    ray_nodes[id]++;
    if (id == trace_ray)
      $display("[%0d] trace 0x%04h: pipe%0d request %0d node 0x%08h level %0d t_max 0x%08h slot %0d.%0d",
               cycle, id, k, ray_nodes[id], address, data[277], data[264:233], tag[8:6], tag[5:0]);

    // Send a transform response to a slot that walks its BLAS. Its transform
    // has completed and the slow pipes hold its node result, so no request
    // of that kind can be outstanding when the stray arrives.
    if (strays_on_blas > 0 && data[277] && !tag_blas_stray[tag] && inject_port.size() < 4) begin
      strays_on_blas--;
      tag_blas_stray[tag] = 1'b1;
      queue_stray(3, stray_transform_word(tag, strays_on_blas));
    end
  endfunction

  // Check a transform request
  function automatic void transform_request(input logic [287:0] data);
    logic [8:0] tag;
    int id;
    tag = data[8:0];
    transform_requests++;
    if (tag[8:6] > 3'd5 || !tag_bound[tag]) begin
      fail($sformatf("transform request for slot %0d.%0d that holds no ray", tag[8:6], tag[5:0]));
      return;
    end
    id = tag_ray[tag];
    if (tag_node_outstanding[tag] || tag_transform_outstanding[tag])
      fail($sformatf("transform request for slot %0d.%0d while it has a request outstanding",
                     tag[8:6], tag[5:0]));
    if (data[232:41] != ray_world[id] || data[264:233] != ray_t_max[id])
      fail($sformatf("transform request of ray 0x%04h does not carry the world ray and t_max", id));
    tag_result_internal[tag]       = 1'b0;
    tag_transform_outstanding[tag] = 1'b1;
    ray_transforms[id]++;
    if (id == trace_ray)
      $display("[%0d] trace 0x%04h: transform request %0d instance 0x%08h t_max 0x%08h",
               cycle, id, ray_transforms[id], data[40:9], data[264:233]);

    // Send a node result to a slot that waits for its transform
    if (strays_on_transform > 0) begin
      strays_on_transform--;
      queue_stray(int'(tag[1:0]) % 3, {160'h0, 21'h0, 32'h0000_0000, 32'h0000_0001, 2'd1, tag});
    end
  endfunction

  // Queue a stray response: port 0 to 2 is a pipe, 3 the transform unit
  function automatic void queue_stray(input int port, input logic [255:0] word);
    inject_port.push_back(port);
    inject_word.push_back(word);
    strays_injected++;
  endfunction

  // Leave one cycle without a stray
  function automatic void queue_gap();
    inject_port.push_back(-1);
    inject_word.push_back('0);
  endfunction

  // Build a stray node result of each kind in turn
  function automatic logic [255:0] stray_node_word(input logic [8:0] tag, input int number);
    case (number % 4)
      0:       return {160'h0, 1'b0, 32'h4000_0001, 48'h0, 4'hF, 2'd0, tag};
      1:       return {160'h0, 21'h0, 32'h0000_0007, 32'h0000_0001, 2'd1, tag};
      2:       return {160'h0, 85'h0, 2'd2, tag};
      default: return {160'h0, 53'h0, 32'h6000_0001, 2'd3, tag};
    endcase
  endfunction

  // Build a stray transform response
  function automatic logic [255:0] stray_transform_word(input logic [8:0] tag, input int number);
    return {7'h0, 16'(number), 32'h4000_0001, 192'h0, tag};
  endfunction

  // Track a node result accepted at pipe k
  function automatic void node_response(input int k, input logic [95:0] data);
    logic [8:0] tag;
    int id;
    tag = data[8:0];
    if (!tag_node_outstanding[tag]) begin
      strays_seen++;
      if (strays_seen > strays_injected)
        fail($sformatf("pipe%0d result for slot %0d.%0d that has no node request", k, tag[8:6], tag[5:0]));
      return;
    end
    tag_node_outstanding[tag] = 1'b0;
    id = tag_ray[tag];
    if (wide_timing && wide_taken < PARTITION_SLOTS) begin
      wide_cycle[wide_taken] = cycle;
      if (data[10:9] == KIND_INTERNAL && data[14:11] == 4'hF)
        wide_four++;
      wide_taken++;
    end
    if (id == trace_ray)
      $display("[%0d] trace 0x%04h: pipe%0d result kind %0d 0x%024h", cycle, id, k, data[10:9], data);

    // Lower t_max on a primitive hit
    if (data[10:9] == KIND_PRIMITIVE_HIT && data[42:11] < ray_t_max[id])
      ray_t_max[id] = data[42:11];

    // Start the turnaround clock
    tag_result_cycle[tag]    = cycle;
    tag_result_internal[tag] = data[10:9] == KIND_INTERNAL && data[14:11] != 4'h0;
    tag_child_base[tag]      = data[94:63];
    tag_child_mask[tag]      = data[14:11];
  endfunction

  // Track a transform response
  function automatic void transform_response(input logic [255:0] data);
    logic [8:0] tag;
    int id;
    tag = data[8:0];
    if (!tag_transform_outstanding[tag]) begin
      strays_seen++;
      if (strays_seen > strays_injected)
        fail($sformatf("transform response for slot %0d.%0d that has no transform request",
                       tag[8:6], tag[5:0]));
      return;
    end
    tag_transform_outstanding[tag] = 1'b0;
    tag_blas_stray[tag]            = 1'b0;
    id = tag_ray[tag];
    if (id == trace_ray)
      $display("[%0d] trace 0x%04h: transform response root 0x%08h instance %04h",
               cycle, id, data[232:201], data[248:233]);
    ray_object[id]     = data[200:9];
    ray_has_object[id] = 1'b1;
  endfunction

  // Check a hit word against the expected file
  function automatic void check_hit(input logic [127:0] data);
    int id;
    logic [159:0] expected;
    id = int'(data[15:0]);
    if (!ray_active[id]) begin
      if (ray_dropped[id])
        fail($sformatf("hit_out returns ray 0x%04h, which a core reset dropped: 0x%032h", id, data));
      else
        fail($sformatf("hit_out returns ray 0x%04h, which is not in flight: 0x%032h", id, data));
      return;
    end
    expected = ray_expected[id];
    hits_returned++;

    // Compare every field
    if (data != expected[127:0])
      fail($sformatf("hit of ray 0x%04h: status %02h t %08h primitive %08h instance %04h spare %06h, expected status %02h t %08h primitive %08h instance %04h spare 0",
                     id, data[23:16], data[55:24], data[87:56], data[103:88], data[127:104],
                     expected[23:16], expected[55:24], expected[87:56], expected[103:88]));
    if (ray_nodes[id] != int'(expected[159:144]) || ray_transforms[id] != int'(expected[143:128]))
      fail($sformatf("ray 0x%04h made %0d node and %0d transform requests, expected %0d and %0d",
                     id, ray_nodes[id], ray_transforms[id], expected[159:144], expected[143:128]));
    if (!ray_bound[id])
      fail($sformatf("ray 0x%04h returned without a node request", id));
    else if (tag_node_outstanding[ray_tag[id]] || tag_transform_outstanding[ray_tag[id]])
      fail($sformatf("ray 0x%04h returned with a request outstanding", id));
    release_ray(id);
  endfunction

  // Drop every ray in flight with a core reset
  function automatic void drop_all();
    foreach (flight_ids[i]) begin
      ray_dropped[flight_ids[i]] = 1'b1;
      ray_active[flight_ids[i]]  = 1'b0;
      ray_bound[flight_ids[i]]   = 1'b0;
    end
    rays_dropped += flight_ids.size();
    flight_ids.delete();
    unbound_ids.delete();
    rays_in_flight = 0;
    for (int t = 0; t < 512; t++) begin
      tag_bound[t]                 = 1'b0;
      tag_node_outstanding[t]      = 1'b0;
      tag_transform_outstanding[t] = 1'b0;
      tag_result_internal[t]       = 1'b0;
    end
    for (int p = 0; p < 6; p++)
      partition_rays[p] = 0;
  endfunction

  // Check that an output port holds valid and data while refused
  function automatic void check_hold(input int index, input string name, input logic valid,
                                     input logic ready, input logic [287:0] data);
    if (core_checks_on && rst_n && !core_blocked && held_stall[index]) begin
      if (!valid)
        fail($sformatf("%s_valid dropped while refused", name));
      else if (data != held_data[index])
        fail($sformatf("%s_data changed while refused", name));
    end
    held_stall[index] = valid && !ready;
    held_data[index]  = data;
  endfunction

  // Check that every valid and ready output is low in reset
  function automatic void check_blocked();
    string name;
    name = "";
    if (ray_in_ready)
      name = "ray_in_ready";
    if (hit_out_valid)
      name = "hit_out_valid";
    if (transform_req_valid)
      name = "transform_req_valid";
    if (transform_rsp_ready)
      name = "transform_rsp_ready";
    for (int k = 0; k < 3; k++) begin
      if (pipe_req_valid[k])
        name = $sformatf("pipe%0d_req_valid", k);
      if (pipe_rsp_ready[k])
        name = $sformatf("pipe%0d_rsp_ready", k);
    end
    if (name != "")
      fail($sformatf("%s high while rst_n or its synchronizer is active (%0d edges in reset, %0d after release)",
                     name, core_reset_edges, core_release_edges));
  endfunction

  // Check that the result readies rise at the third edge after rst_n
  function automatic void check_released();
    if (!transform_rsp_ready)
      fail("transform_rsp_ready still low at the fourth clk edge after rst_n rose");
    for (int k = 0; k < 3; k++) begin
      if (!pipe_rsp_ready[k])
        fail($sformatf("pipe%0d_rsp_ready still low at the fourth clk edge after rst_n rose", k));
    end
  endfunction

  // Check control outputs for unknown values
  function automatic void check_known();
    if ($isunknown({ray_in_ready, hit_out_valid, transform_req_valid, transform_rsp_ready,
                    pipe_req_valid[0], pipe_req_valid[1], pipe_req_valid[2],
                    pipe_rsp_ready[0], pipe_rsp_ready[1], pipe_rsp_ready[2]}))
      fail("unknown value on a control output after reset");
  endfunction

  // Tell whether no contention can delay a result
  function automatic logic quiet_now();
    if (!quiet_allowed || pipe_hold || rays_in_flight > 3 || unbound_ids.size() != 0)
      return 1'b0;
    for (int p = 0; p < 6; p++) begin
      if (partition_rays[p] > 1)
        return 1'b0;
    end
    for (int k = 0; k < 3; k++) begin
      if (pipe_req_valid[k] && !pipe_req_ready[k])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Check each ray against its watchdog
  function automatic void check_ray_watchdogs();
    foreach (flight_ids[i]) begin
      int id;
      int requests;
      longint limit;
      id = flight_ids[i];
      if (dispatch_stopped && !ray_bound[id])
        continue;
      requests = int'(ray_expected[id][159:144]) + int'(ray_expected[id][143:128]);
      limit = longint'(RAY_WATCHDOG_BASE) + longint'(RAY_WATCHDOG_PER_REQUEST) * longint'(requests);
      if (cycle - ray_start[id] > limit)
        fail($sformatf("ray 0x%04h in flight for %0d cycles, watchdog %0d (%0d node requests so far, slot %0d.%0d)",
                       id, cycle - ray_start[id], limit, ray_nodes[id], ray_tag[id][8:6], ray_tag[id][5:0]));
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    // Follow the core reset and its synchronizer
    if (!rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
      core_reset_seen    = 1'b1;
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < 1000)
        core_release_edges++;
    end
    core_blocked = (!rst_n && core_reset_edges >= (core_checks_on ? 1 : MINIMUM_CORE_RESET))
                 || (rst_n && core_reset_seen && core_release_edges <= SYNC_EDGES);
    if (core_reset_seen && rst_n)
      core_checks_on = 1'b1;

    // Check the control outputs
    if (core_checks_on && rst_n)
      check_known();
    if (core_blocked)
      check_blocked();
    if (core_checks_on && rst_n && core_release_edges == SYNC_EDGES + 1)
      check_released();
    check_hold(0, "pipe0_req", pipe_req_valid[0], pipe_req_ready[0], pipe_req_data[0]);
    check_hold(1, "pipe1_req", pipe_req_valid[1], pipe_req_ready[1], pipe_req_data[1]);
    check_hold(2, "pipe2_req", pipe_req_valid[2], pipe_req_ready[2], pipe_req_data[2]);
    check_hold(3, "transform_req", transform_req_valid, transform_req_ready, transform_req_data);
    check_hold(4, "hit_out", hit_out_valid, hit_out_ready, {160'h0, hit_out_data});

    // Follow every transfer
    if (core_checks_on || core_reset_edges >= MINIMUM_CORE_RESET) begin
      if (hit_out_valid && hit_out_ready)
        check_hit(hit_out_data);
      if (ray_in_valid && ray_in_ready)
        accept_ray(ray_in_data);
      for (int k = 0; k < 3; k++) begin
        if (pipe_req_valid[k] && pipe_req_ready[k])
          node_request(k, pipe_req_data[k]);
      end
      if (transform_req_valid && transform_req_ready)
        transform_request(transform_req_data);
      for (int k = 0; k < 3; k++) begin
        if (pipe_rsp_valid[k] && pipe_rsp_ready[k])
          node_response(k, pipe_rsp_data[k]);
      end
      if (transform_rsp_valid && transform_rsp_ready)
        transform_response(transform_rsp_data);
    end

    // Drop the rays in flight and restart the counters on a core reset
    if (!rst_n && core_reset_edges == 1) begin
      base_rays_accepted = rays_accepted;
      base_hits_returned = hits_returned;
      base_node_requests = node_requests;
      base_strays_seen   = strays_seen;
    end
    if (!rst_n && rays_in_flight > 0)
      drop_all();

    // Count the stalls at the pipe ports in the throughput window
    if (window_open) begin
      for (int k = 0; k < 3; k++) begin
        if (pipe_req_valid[k] && !pipe_req_ready[k])
          window_refused++;
        if (pipe_rsp_valid[k] && !pipe_rsp_ready[k])
          window_held++;
      end
    end

    // End the hold on dispatch once no ray is in flight
    if (dispatch_held && rays_in_flight == 0)
      dispatch_held = 1'b0;

    // Follow contention for the turnaround check
    if (!quiet_now())
      last_noisy_cycle = cycle;

    // Watchdogs and progress
    if (cycle % 512 == 0)
      check_ray_watchdogs();
    if (cycle > run_cycle_limit)
      fail($sformatf("run watchdog: %0d cycles", cycle));
    if (cycle % longint'(PROGRESS_INTERVAL) == 0)
      $display("[%0d] rays accepted %0d returned %0d in flight %0d, node requests %0d, transforms %0d",
               cycle, rays_accepted, hits_returned, rays_in_flight, node_requests, transform_requests);
  end

  // Drive the queued stray responses into the models
  always @(posedge clk) begin
    for (int k = 0; k < 3; k++)
      pipe_inject_valid[k] <= 1'b0;
    transform_inject_valid <= 1'b0;
    if (inject_port.size() > 0) begin
      if (inject_port[0] >= 0 && inject_port[0] < 3) begin
        pipe_inject_valid[inject_port[0]] <= 1'b1;
        pipe_inject_data[inject_port[0]]  <= inject_word[0][95:0];
      end else if (inject_port[0] == 3) begin
        transform_inject_valid <= 1'b1;
        transform_inject_data  <= inject_word[0];
      end
      void'(inject_port.pop_front());
      void'(inject_word.pop_front());
    end
  end

  // Port monitor, APB domain

  // Sample the access phase between edges. The master drives psel and
  // penable from a task, and Verilator can show that edge's new values to an
  // always block at the same edge.
  always @(negedge apb_pclk)
    apb_access_sampled = apb_psel && apb_penable;

  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      apb_reset_edges++;
      apb_release_edges = 0;
      apb_reset_seen    = 1'b1;
    end else begin
      apb_reset_edges = 0;
      if (apb_release_edges < 1000)
        apb_release_edges++;
    end
    apb_blocked = (!apb_presetn && apb_reset_edges >= (apb_checks_on ? 1 : MINIMUM_APB_RESET))
                || (apb_presetn && apb_reset_seen && apb_release_edges <= SYNC_EDGES);
    if (apb_reset_seen && apb_presetn)
      apb_checks_on = 1'b1;

    // No access completes in reset or at the first three edges after it
    if (apb_blocked && apb_access_sampled && apb_pready)
      fail($sformatf("APB access completes while apb_presetn or its synchronizer is active (edge %0d after release)",
                     apb_release_edges));

    // Complete every access phase once pready has left its reset
    if (apb_checks_on && apb_presetn && apb_release_edges > SYNC_EDGES && apb_access_sampled && !apb_pready)
      fail($sformatf("apb_pready low in an access phase at edge %0d after apb_presetn rose", apb_release_edges));
    if (apb_checks_on && apb_presetn && $isunknown({apb_pready, apb_pslverr}))
      fail("unknown value on apb_pready or apb_pslverr after reset");
    if (apb_checks_on && apb_presetn && apb_access_sampled && apb_pready && $isunknown(apb_prdata))
      fail("unknown value on apb_prdata in a completed access");
  end

  // Counter history

  // Record the node request count since the last core reset at every clk
  // edge. All of an edge's transfers are counted by the falling edge after it.
  always @(posedge clk)
    clk_edge_time = $realtime;

  always @(negedge clk) begin
    int index;
    index = int'(history_edges % longint'(COUNTER_HISTORY_EDGES));
    history_count[index] = 32'(node_requests - base_node_requests);
    history_time[index]  = clk_edge_time;
    history_edges++;
  end

  // Note where each setup phase starts, sampled between edges as the access phase is
  always @(negedge apb_pclk) begin
    if (apb_psel && !apb_penable)
      apb_setup_time = $realtime - APB_PERIOD_NS * 0.5 * 1ns;
  end

  // Scenario steps

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Registers
  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input logic expect_error);
    logic [31:0] read_data;
    logic        error;
    int          waits;
    u_apb.transfer(1'b1, address, value, read_data, error, waits);
    if (error != expect_error)
      fail($sformatf("APB write of 0x%08h to 0x%03h: pslverr %0d, expected %0d", value, address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, input logic expect_error);
    logic error;
    int   waits;
    u_apb.transfer(1'b0, address, 32'h0, value, error, waits);
    if (error != expect_error)
      fail($sformatf("APB read of 0x%03h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic expect_error);
    logic [31:0] value;
    apb_read(address, value, expect_error);
    if (value != expected)
      fail($sformatf("APB read of 0x%03h gives 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  // Wait until the configuration has crossed to the core
  task automatic wait_config_done();
    logic [31:0] status;
    for (int tries = 0; tries < 200; tries++) begin
      apb_read(ADDRESS_STATUS, status, 1'b0);
      if (!status[STATUS_CONFIG_BUSY] && !status[STATUS_ROOT_PENDING] && !status[STATUS_CORE_RESET])
        return;
    end
    fail($sformatf("STATUS stays 0x%08h: configuration never reaches the core", status));
  endtask

  // Set the enable mask and wait until the core uses it
  task automatic set_enable(input logic [5:0] mask);
    allowed_mask = allowed_mask | mask;
    apb_write(ADDRESS_ENABLE, {26'h0, mask}, 1'b0);
    wait_config_done();
    allowed_mask = mask;
    $display("[%0d] enable mask 0x%02h", cycle, mask);
  endtask

  // Set the TLAS root with no ray in flight
  task automatic set_root(input logic [31:0] root);
    apb_write(ADDRESS_TLAS_ROOT, root, 1'b0);
    wait_config_done();
    current_root = root;
    $display("[%0d] TLAS root 0x%08h", cycle, root);
  endtask

  // Load one scene's files
  task automatic load_scene(input string name);
    int handle;
    string path;
    path = {CASE_DIRECTORY, "/", name, "_info.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("test data %s is missing", path));
      return;
    end
    $fclose(handle);
    for (int i = 0; i < 8; i++)
      scene_info[i] = '0;
    $readmemh(path, scene_info);
    scene_count = int'(scene_info[1]);
    if (scene_count <= 0 || scene_count > RAY_CAPACITY) begin
      fail($sformatf("scene %s holds %0d rays", name, scene_count));
      return;
    end
    $readmemh({CASE_DIRECTORY, "/", name, "_rays.hex"}, scene_rays, 0, scene_count - 1);
    $readmemh({CASE_DIRECTORY, "/", name, "_expected.hex"}, scene_expected, 0, scene_count - 1);
    $display("[%0d] scene %s: root 0x%08h, %0d rays, %0d node and %0d transform requests",
             cycle, name, scene_info[0], scene_count, scene_info[2], scene_info[3]);
  endtask

  // Queue rays of the loaded scene at the source
  task automatic queue_rays(input int first, input int count);
    for (int i = first; i < first + count && i < scene_count; i++)
      queue_ray(scene_rays[i], scene_expected[i]);
  endtask

  // Queue one ray with its expected line, for the loaded scene's root
  task automatic queue_ray(input logic [255:0] ray, input logic [159:0] expected);
    queued_ray.push_back(ray);
    queued_expected.push_back(expected);
    queued_root.push_back(scene_info[0]);
    u_source.add(ray);
  endtask

  // Wait until every queued ray has returned
  task automatic wait_drained(input int limit);
    longint start;
    start = cycle;
    while (source_pending > 0 || ray_in_valid || rays_in_flight > 0) begin
      @(posedge clk);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("rays not drained after %0d cycles: %0d queued, %0d in flight",
                       limit, source_pending, rays_in_flight));
        return;
      end
    end
  endtask

  // Send a whole scene and check every ray
  task automatic run_scene(input string name, input int first, input int count);
    int before_nodes;
    load_scene(name);
    if (current_root != scene_info[0])
      set_root(scene_info[0]);
    before_nodes = node_requests;
    queue_rays(first, count);
    source_enable = 1'b1;
    wait_drained(DRAIN_LIMIT_CYCLES);
    $display("[%0d] scene %s done: %0d rays returned so far, %0d node requests in this scene",
             cycle, name, hits_returned, node_requests - before_nodes);
  endtask

  // Check the counters against the bench's totals since the last core reset
  task automatic check_counters();
    wait_cycles(COUNTER_SAMPLE_CYCLES);
    repeat (COUNTER_SAMPLE_APB_CYCLES) @(posedge apb_pclk);
    apb_expect(ADDRESS_RAYS_ACCEPTED, rays_accepted - base_rays_accepted, 1'b0);
    apb_expect(ADDRESS_HITS_RETURNED, hits_returned - base_hits_returned, 1'b0);
    apb_expect(ADDRESS_NODE_VISITS, node_requests - base_node_requests, 1'b0);
    apb_expect(ADDRESS_STRAY_RESPONSES, strays_seen - base_strays_seen, 1'b0);
    $display("[%0d] counters match: %0d rays, %0d hits, %0d node requests, %0d stray responses",
             cycle, rays_accepted - base_rays_accepted, hits_returned - base_hits_returned,
             node_requests - base_node_requests, strays_seen - base_strays_seen);
  endtask

  // Pulse the core reset alone, off the clock edge
  task automatic pulse_core_reset(input int width);
    @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    rst_n = 1'b0;
    $display("[%0d] rst_n asserted with %0d rays in flight", cycle, rays_in_flight);
    wait_cycles(width);
    #(period_ns * 0.4 * 1ns);
    rst_n = 1'b1;
    $display("[%0d] rst_n released", cycle);
  endtask

  // Pulse the APB reset alone, off the clock edge
  task automatic pulse_apb_reset();
    @(posedge apb_pclk);
    #(APB_PERIOD_NS * 0.3 * 1ns);
    apb_presetn = 1'b0;
    $display("[%0d] apb_presetn asserted with %0d rays in flight", cycle, rays_in_flight);
    repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    #(APB_PERIOD_NS * 0.4 * 1ns);
    apb_presetn = 1'b1;
    $display("[%0d] apb_presetn released", cycle);
  endtask

  // Start both domains from reset
  task automatic power_up();
    fork
      begin
        wait_cycles(CORE_RESET_CYCLES + 4);
        #(period_ns * 0.4 * 1ns);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
        #(APB_PERIOD_NS * 0.6 * 1ns);
        apb_presetn = 1'b1;
      end
    join
    wait_config_done();
    $display("[%0d] out of reset", cycle);
  endtask

  // Open and close the throughput window
  task automatic open_window();
    window_open        = 1'b1;
    window_requests    = 0;
    window_refused     = 0;
    window_held        = 0;
    window_start_cycle = cycle;
    window_start_time  = $realtime;
  endtask

  task automatic close_window(input string figure);
    longint span;
    window_open      = 1'b0;
    window_end_cycle = cycle;
    window_end_time  = $realtime;
    span = window_end_cycle - window_start_cycle;
    if (span < 500)
      fail($sformatf("throughput window of %0d cycles is too short", span));
    $display("[%0d] window of %0d cycles: %0d node requests, pipe requests refused %0d times, pipe results held %0d times",
             cycle, span, window_requests, window_refused, window_held);
    window_rate = int'((longint'(window_requests) * 1000 + span / 2) / span);
    $display("FIGURE %s %0d", figure, window_rate);
  endtask

  // Run the workload scene, measuring from full load until the last ray is sent
  task automatic measure_scene(input string figure, input int fill, input int count);
    longint start;
    load_scene("workload");
    if (current_root != scene_info[0])
      set_root(scene_info[0]);
    queue_rays(0, count);
    source_enable = 1'b1;
    start = cycle;
    while (rays_accepted < fill && source_pending > 0)
      @(posedge clk);
    open_window();
    while (source_pending > 0 && cycle - start < 200000)
      @(posedge clk);
    close_window(figure);
    $display("FIGURE %s_start_ns %0d", figure, longint'(window_start_time / 1ns));
    $display("FIGURE %s_end_ns %0d", figure, longint'(window_end_time / 1ns));
    wait_drained(DRAIN_LIMIT_CYCLES);
  endtask

  // Send the first rays of a scene three at a time for the turnaround check
  task automatic run_scene_checked(input string name, input int lone);
    load_scene(name);
    if (current_root != scene_info[0])
      set_root(scene_info[0]);
    source_flight_limit = 3;
    queue_rays(0, lone);
    source_enable = 1'b1;
    wait_drained(DRAIN_LIMIT_CYCLES);
    source_flight_limit = 1 << 20;
    queue_rays(lone, scene_count - lone);
    wait_drained(DRAIN_LIMIT_CYCLES);
    $display("[%0d] scene %s done, %0d turnaround checks so far, worst %0d cycles",
             cycle, name, turnaround_checks, turnaround_worst);
  endtask

  // Send a stray node result and a stray transform response to every tag
  // that holds no ray, partitions 6 and 7 and slots 48 to 63 included. With
  // waiting set, send only node results, to those tags and to every slot
  // that waits for its transform. Call it only while no ray waits for a slot,
  // so that no free tag is taken meanwhile. The tags alternate between
  // partitions, and a gap after each transform response keeps the transform
  // unit's queue short.
  task automatic sweep_tags(input string where, input logic waiting);
    int sent;
    sent = 0;
    for (int number = 0; number < tag_count; number++) begin
      logic [8:0] tag;
      tag = {number[2:0], number[8:3]};
      if (tag_bound[tag] && !(waiting && tag_transform_outstanding[tag]))
        continue;
      queue_stray(sent % 3, stray_node_word(tag, sent));
      if (!waiting) begin
        queue_stray(3, stray_transform_word(tag, sent));
        queue_gap();
      end
      sent++;
    end
    $display("[%0d] stray sweep %s: %0d tags with %0d rays in flight", cycle, where, sent, rays_in_flight);
    while (inject_port.size() > 0)
      @(posedge clk);
  endtask

  // Fill every slot with a workload ray that waits for its transform, with
  // the transform responses held, and send a node result to every tag. The
  // strays must all be dropped before the responses go out, because the rays
  // then issue node requests.
  task automatic sweep_waiting_slots();
    longint start;
    int     waiting;
    int     queued;
    load_scene("workload");
    if (current_root != scene_info[0])
      set_root(scene_info[0]);
    transform_hold = 1'b1;
    queued = 0;
    for (int i = 0; i < scene_count && queued < copy_count; i++) begin
      if (scene_expected[i][143:128] != 16'h0) begin
        queue_ray(scene_rays[i], scene_expected[i]);
        queued++;
      end
    end
    source_enable = 1'b1;

    // Wait until every ray waits for its transform
    start = cycle;
    waiting = 0;
    while (source_pending > 0 || ray_in_valid || unbound_ids.size() != 0 || waiting != rays_in_flight) begin
      @(posedge clk);
      waiting = 0;
      foreach (flight_ids[i]) begin
        if (ray_bound[flight_ids[i]] && tag_transform_outstanding[ray_tag[flight_ids[i]]])
          waiting++;
      end
      if (cycle - start > longint'(DRAIN_LIMIT_CYCLES)) begin
        fail($sformatf("only %0d of %0d rays wait for their transform", waiting, rays_in_flight));
        break;
      end
    end
    if (rays_in_flight != BLOCK_SLOTS)
      fail($sformatf("%0d rays wait for their transform, expected one in every slot", rays_in_flight));

    // Send the strays and let them drain before the transforms return
    sweep_tags("to slots that wait for their transform", 1'b1);
    wait_cycles(300);
    transform_hold = 1'b0;
    wait_drained(DRAIN_LIMIT_CYCLES);
    check_counters();
  endtask

  // Fill every slot with a copy of a ray that ends with status error inside
  // a BLAS whose ring has overflowed, so every slot is left with a set BLAS
  // lost flag. The copies differ in the low byte of t_max, which keeps the key
  // and stays above every distance that these rays meet, so they walk and end
  // exactly as the original does.
  task automatic fill_slots_with_blas_errors();
    int chosen [$];
    int refused;
    load_scene("deep_tree");
    if (current_root != scene_info[0])
      set_root(scene_info[0]);
    for (int i = 0; i < scene_count; i++) begin
      if (scene_expected[i][23:16] == 8'h02 && scene_expected[i][143:128] != 16'h0)
        chosen.push_back(i);
    end
    if (chosen.size() == 0) begin
      fail("deep_tree holds no ray that ends with an error inside a BLAS");
      return;
    end

    // Hold the pipes until every slot holds a copy
    pipe_hold = 1'b1;
    for (int n = 0; n < copy_count; n++) begin
      logic [255:0] ray;
      logic [159:0] expected;
      logic [15:0]  id;
      int           index;
      index           = chosen[n % chosen.size()];
      id              = COPY_ID_BASE + 16'(n);
      ray             = scene_rays[index];
      ray[199:192]    = 8'(n / chosen.size());
      ray[239:224]    = id;
      expected        = scene_expected[index];
      expected[15:0]  = id;
      queue_ray(ray, expected);
    end
    source_enable = 1'b1;
    refused = 0;
    while (refused < 100) begin
      @(posedge clk);
      if (source_pending == 0 || (ray_in_valid && !ray_in_ready))
        refused++;
      else
        refused = 0;
    end
    $display("[%0d] %0d copies of %0d deep_tree rays in flight, pipes held", cycle, rays_in_flight, chosen.size());
    if (rays_in_flight != BLOCK_SLOTS)
      fail($sformatf("only %0d of %0d slots filled", rays_in_flight, BLOCK_SLOTS));
    pipe_hold = 1'b0;
    wait_drained(DRAIN_LIMIT_CYCLES);
  endtask

  // Queue a copy of one ray of the loaded scene for every slot of a
  // partition. The copies differ in the low byte of t_max, which keeps the
  // key and stays above every distance that the ray meets, so they all
  // follow one walk.
  task automatic queue_copies(input int index);
    for (int n = 0; n < PARTITION_SLOTS; n++) begin
      logic [255:0] ray;
      logic [159:0] expected;
      logic [15:0]  id;
      id             = COPY_ID_BASE + 16'(n);
      ray            = scene_rays[index];
      ray[199:192]   = 8'(n);
      ray[239:224]   = id;
      expected       = scene_expected[index];
      expected[15:0] = id;
      if (expected[23:16] == 8'h00)
        expected[55:24] = ray[223:192];
      queue_ray(ray, expected);
    end
  endtask

  // Fill every slot of the enabled partition with copies of one ray, held
  // at the pipes until the last one is placed. The copies start together,
  // so the partition meets results of one kind from many slots close
  // together. Results of the held kinds wait at the pipes for a while
  // longer, so that every copy's result of that kind reaches the partition
  // in one burst.
  task automatic run_copies(input string name, input int index, input logic [3:0] held_kinds);
    int refused;
    load_scene(name);
    if (current_root != scene_info[0])
      set_root(scene_info[0]);
    pipe_hold = 1'b1;
    queue_copies(index);
    source_enable = 1'b1;
    refused = 0;
    while (refused < 100) begin
      @(posedge clk);
      if (source_pending == 0 || (ray_in_valid && !ray_in_ready))
        refused++;
      else
        refused = 0;
    end
    if (rays_in_flight != PARTITION_SLOTS)
      fail($sformatf("only %0d of %0d slots of the partition filled", rays_in_flight, PARTITION_SLOTS));
    pipe_hold_kinds = held_kinds;
    pipe_hold = 1'b0;
    if (held_kinds != 4'h0) begin
      wait_cycles(COPY_HOLD_CYCLES);
      pipe_hold_kinds = 4'h0;
    end
    wait_drained(DRAIN_LIMIT_CYCLES);
    $display("[%0d] %0d copies of %s ray %0d returned", cycle, PARTITION_SLOTS, name, index);
  endtask

  // Fill every slot of the enabled partition with copies of a ray whose
  // first result hits four children, and hold those results at the pipes.
  // Once every copy has sent its request, the pipes refuse all requests and
  // release the results together, so no pop can take a stack bank after the
  // credits in hand are spent. Time the last results at the pipe ports.
  task automatic run_wide_results(input string name, input int index);
    int     sent;
    longint span;
    load_scene(name);
    if (current_root != scene_info[0])
      set_root(scene_info[0]);
    pipe_hold_kinds = 4'h1 << KIND_INTERNAL;
    sent = node_requests;
    queue_copies(index);
    source_enable = 1'b1;
    while (node_requests - sent < PARTITION_SLOTS)
      @(posedge clk);

    // Refuse requests, then release the held results
    pipe_hold = 1'b1;
    wait_cycles(pipe_latency_max + 4);
    wide_taken      = 0;
    wide_four       = 0;
    wide_timing     = 1'b1;
    pipe_hold_kinds = 4'h0;
    while (wide_taken < PARTITION_SLOTS)
      @(posedge clk);
    wide_timing = 1'b0;
    span = wide_cycle[PARTITION_SLOTS - 1] - wide_cycle[PARTITION_SLOTS - 1 - WIDE_TIMED];
    $display("[%0d] %0d of %0d held results hit four children, the last %0d taken in %0d cycles, limit %0d",
             cycle, wide_four, PARTITION_SLOTS, WIDE_TIMED, span, WIDE_LIMIT_CYCLES);
    if (wide_four != PARTITION_SLOTS)
      fail($sformatf("%s ray %0d gives %0d results with four hit children, expected %0d",
                     name, index, wide_four, PARTITION_SLOTS));
    if (span > longint'(WIDE_LIMIT_CYCLES))
      fail($sformatf("partition takes %0d four-child results in %0d cycles with no pop, limit %0d",
                     WIDE_TIMED, span, WIDE_LIMIT_CYCLES));
    pipe_hold = 1'b0;
    wait_drained(DRAIN_LIMIT_CYCLES);
  endtask

  // Send rays while the pipes hold back every result of the given kinds
  // for a while and then release them, so that those results reach the
  // partition back to back
  task automatic run_held_results(input string name, input int count, input logic [3:0] kinds,
                                  input int hold_cycles, input int release_cycles);
    load_scene(name);
    if (current_root != scene_info[0])
      set_root(scene_info[0]);
    queue_rays(0, count);
    source_enable = 1'b1;
    for (int round = 0; round < 200 && (source_pending > 0 || ray_in_valid || rays_in_flight > 0); round++) begin
      pipe_hold_kinds = kinds;
      wait_cycles(hold_cycles);
      pipe_hold_kinds = 4'h0;
      wait_cycles(release_cycles);
    end
    wait_drained(DRAIN_LIMIT_CYCLES);
    $display("[%0d] %s rays done with results of kinds 0x%01h held", cycle, name, kinds);
  endtask

  // Age limit of a counter sample at a read's setup phase
  function automatic realtime counter_age_limit();
    return COUNTER_SAMPLE_CYCLES * period_ns * 1ns + COUNTER_SAMPLE_APB_CYCLES * APB_PERIOD_NS * 1ns;
  endfunction

  // Queue workload rays in turn under fresh ids, so that the scene can be
  // sent again while its first rays are still in flight
  task automatic queue_fresh_rays(input int count);
    for (int n = 0; n < count; n++) begin
      logic [255:0] ray;
      logic [159:0] expected;
      logic [15:0]  id;
      int           index;
      index          = fresh_rays % scene_count;
      id             = 16'(fresh_rays + 1);
      ray            = scene_rays[index];
      ray[239:224]   = id;
      expected       = scene_expected[index];
      expected[15:0] = id;
      queue_ray(ray, expected);
      fresh_rays++;
    end
  endtask

  // Find the first and last recorded clk edges at which the node request
  // count held a value. The count never falls, so the search runs from the
  // newest edge back to the first one below the value. The differences are
  // taken in 32 bits, as the counter wraps.
  function automatic logic date_node_visits(input logic [31:0] value, output realtime first_time,
                                            output realtime last_time);
    longint kept;
    logic   found;
    kept       = history_edges < longint'(COUNTER_HISTORY_EDGES) ? history_edges : longint'(COUNTER_HISTORY_EDGES);
    found      = 1'b0;
    first_time = 0;
    last_time  = 0;
    for (longint back = 1; back <= kept; back++) begin
      int index;
      int distance;
      index    = int'((history_edges - back) % longint'(COUNTER_HISTORY_EDGES));
      distance = int'(history_count[index] - value);
      if (distance < 0)
        break;
      if (distance == 0) begin
        if (!found)
          last_time = history_time[index];
        first_time = history_time[index];
        found      = 1'b1;
      end
    end
    return found;
  endfunction

  // Read NODE_VISITS back to back after an APB reset and date every value
  // against the clk edges at which the count held it
  task automatic read_visits_after_reset(input int reset, input realtime fall_time, input realtime rise_time);
    realtime     limit;
    realtime     setup_time;
    realtime     done_time;
    realtime     first_time;
    realtime     last_time;
    realtime     age;
    realtime     last_zero;
    realtime     first_dated;
    realtime     oldest;
    logic        sampled;
    int          zeros;
    logic [31:0] newest;
    limit       = counter_age_limit();
    sampled     = 1'b0;
    zeros       = 0;
    oldest      = 0;
    last_zero   = 0;
    first_dated = 0;
    for (int read = 0; read < COUNTER_READS; read++) begin
      logic [31:0] value;
      apb_read(ADDRESS_NODE_VISITS, value, 1'b0);
      setup_time = apb_setup_time;
      done_time  = $realtime;
      counter_reads++;

      // Accept 0 until the first new sample, which is due within the age limit of the release
      if (value == 32'h0) begin
        zeros++;
        counter_zero_reads++;
        last_zero = setup_time - rise_time;
        if (last_zero > counter_latest_zero)
          counter_latest_zero = last_zero;
        if (setup_time - fall_time > counter_latest_zero_fall)
          counter_latest_zero_fall = setup_time - fall_time;
        if (sampled)
          fail($sformatf("NODE_VISITS read %0d after APB reset %0d gives 0 after a sample had arrived",
                         read, reset));
        else if (last_zero > limit)
          fail($sformatf("NODE_VISITS read %0d after APB reset %0d gives 0, set up %0.1f ns after apb_presetn rose, limit %0.1f ns",
                         read, reset, last_zero / 1ns, limit / 1ns));
        continue;
      end

      // Date the value
      if (!date_node_visits(value, first_time, last_time)) begin
        newest = history_count[int'((history_edges - 1) % longint'(COUNTER_HISTORY_EDGES))];
        if (int'(value - newest) > 0)
          fail($sformatf("NODE_VISITS read %0d after APB reset %0d gives %0d, above every count so far",
                         read, reset, value));
        else
          fail($sformatf("NODE_VISITS read %0d after APB reset %0d gives %0d, a count held at none of the last %0d clk edges",
                         read, reset, value, COUNTER_HISTORY_EDGES));
        continue;
      end
      age = setup_time - last_time;
      if (!sampled)
        first_dated = last_time - fall_time;
      sampled = 1'b1;
      if (age > oldest)
        oldest = age;
      if (age > counter_oldest_age)
        counter_oldest_age = age;
      if (last_time - first_time > counter_widest_span)
        counter_widest_span = last_time - first_time;

      // Refuse a sample from before the reset or beyond the age limit
      if (last_time < fall_time) begin
        counter_stale_reads++;
        fail($sformatf("NODE_VISITS read %0d after APB reset %0d gives %0d, counted last at %0.1f ns, before apb_presetn fell at %0.1f ns and %0.1f ns before the read's setup phase",
                       read, reset, value, last_time / 1ns, fall_time / 1ns, age / 1ns));
      end else if (age > limit) begin
        counter_stale_reads++;
        fail($sformatf("NODE_VISITS read %0d after APB reset %0d gives %0d, counted last %0.1f ns before the read's setup phase, limit %0.1f ns",
                       read, reset, value, age / 1ns, limit / 1ns));
      end
      if (first_time > done_time)
        fail($sformatf("NODE_VISITS read %0d after APB reset %0d gives %0d, first counted %0.1f ns after the read completed",
                       read, reset, value, (first_time - done_time) / 1ns));
    end

    // Require a new sample within the reads
    if (!sampled) begin
      fail($sformatf("NODE_VISITS reads 0 at all %0d reads after APB reset %0d", COUNTER_READS, reset));
      return;
    end
    $display("[%0d] APB reset %0d at %0.1f ns: %0d zero reads, the last set up %0.1f ns after apb_presetn rose; first sample counted %0.1f ns after it fell; oldest %0.1f ns",
             cycle, reset, fall_time / 1ns, zeros, last_zero / 1ns, first_dated / 1ns, oldest / 1ns);
  endtask

  // Runs

  task automatic run_workload();
    measure_scene("visits_per_kcycle", 384, RAY_CAPACITY);
    if (window_rate < VISITS_PER_KCYCLE_LIMIT)
      fail($sformatf("workload sustains %0d node visits per 1000 cycles, limit %0d",
                     window_rate, VISITS_PER_KCYCLE_LIMIT));
  endtask

  task automatic run_idle();
    logic [31:0] value;
    longint start;
    start = cycle;
    open_window();
    while (cycle - start < 4000) begin
      apb_expect(ADDRESS_ENABLE, ENABLE_RESET, 1'b0);
      apb_write(ADDRESS_ENABLE, ENABLE_RESET, 1'b0);
      apb_read(ADDRESS_STATUS, value, 1'b0);
      apb_read(ADDRESS_NODE_VISITS, value, 1'b0);
      apb_expect(ADDRESS_TLAS_ROOT, current_root, 1'b0);
    end
    window_open = 1'b0;
    if (node_requests != 0 || rays_accepted != 0 || hits_returned != 0 || transform_requests != 0)
      fail("traffic at the ports of an idle block");
    $display("FIGURE idle_start_ns %0d", longint'(window_start_time / 1ns));
    $display("FIGURE idle_end_ns %0d", longint'($realtime / 1ns));
    wait_config_done();
    check_counters();
  endtask

  task automatic run_partial();
    set_enable(6'h03);
    measure_scene("partial_visits_per_kcycle", 128, 768);
  endtask

  task automatic run_stalls();
    pipe_stall_percent      = 30;
    transform_stall_percent = 40;
    hit_stall_percent       = 40;
    source_gap_percent      = 30;
    quiet_allowed           = 1'b0;
    run_scene("smoke", 0, RAY_CAPACITY);
    run_scene("tied_keys", 0, RAY_CAPACITY);
    run_scene("two_instances", 0, RAY_CAPACITY);
    run_scene("workload", 0, 300);
  endtask

  task automatic run_restart();
    run_scene_checked("deep_tree", 6);
    run_scene("restart", 0, RAY_CAPACITY);
  endtask

  task automatic run_instances();
    run_scene_checked("instance_depth", 3);
    run_scene("two_instances", 0, RAY_CAPACITY);
    run_scene_checked("blas_instance_leaf", 3);

    // Enter instances in slots that a BLAS error left with its lost flag set
    fill_slots_with_blas_errors();
    run_scene("two_instances", 0, RAY_CAPACITY);
    run_scene("workload", 0, 300);
  endtask

  task automatic run_closer_hits();
    pipe_latency_min = 6;
    pipe_latency_max = 6;
    run_scene_checked("tied_keys", 6);
    set_enable(6'h04);
    run_scene("workload", 0, 120);
  endtask

  task automatic run_bursts();

    // Wide internal results back to back from copies in step in partition 0
    set_enable(6'h01);
    pipe_latency_min      = 6;
    pipe_latency_max      = 6;
    transform_latency_min = 12;
    transform_latency_max = 12;
    run_copies("tied_keys", 23, 4'h0);

    // The same results with every pop held, at the queues' rate
    run_wide_results("tied_keys", 23);

    // Primitive hits of every slot back to back, each the ray's only hit
    run_copies("deep_tree", 4, 4'b0010);

    // Closer hits back to back, released while new rays take the freed
    // slots, so that new-ray writes meet a full closest-hit queue
    pipe_latency_min      = 4;
    pipe_latency_max      = 20;
    transform_latency_min = 8;
    transform_latency_max = 30;
    run_held_results("workload", 600, 4'b0010, 300, 60);

    // Transform responses to slots that walk their BLAS
    pipe_latency_min = 60;
    pipe_latency_max = 90;
    strays_on_blas   = 300;
    run_scene("workload", 200, 300);
    $display("[%0d] %0d transform responses sent to slots in their BLAS", cycle, 300 - strays_on_blas);
    strays_on_blas = 0;
    check_counters();
  endtask

  task automatic run_reset_core();
    logic [31:0] status;
    int          refused;
    int          accepted;
    realtime     release_time;
    load_scene("workload");
    set_root(scene_info[0]);
    queue_rays(0, 150);
    source_enable = 1'b1;
    while (rays_accepted < 100)
      @(posedge clk);

    // Fill every slot while the pipes refuse requests
    pipe_hold = 1'b1;
    queue_rays(150, 700);
    refused = 0;
    while (refused < 200) begin
      @(posedge clk);
      if (ray_in_valid && !ray_in_ready)
        refused++;
      else
        refused = 0;
    end
    $display("[%0d] every slot busy: %0d rays in flight", cycle, rays_in_flight);
    if (rays_in_flight < BLOCK_SLOTS)
      fail($sformatf("ray_in refused with only %0d rays in flight", rays_in_flight));

    // Reset the core alone, reconfigure it and offer a stray for the first cycle after it
    fork
      pulse_core_reset(CORE_RESET_LONG_CYCLES);
      begin
        wait_cycles(40);
        apb_read(ADDRESS_STATUS, status, 1'b0);
        if (!status[STATUS_CORE_RESET])
          fail($sformatf("STATUS 0x%08h during the core reset", status));
        apb_expect(ADDRESS_RAYS_ACCEPTED, rays_accepted, 1'b0);
        apb_expect(ADDRESS_NODE_VISITS, node_requests, 1'b0);
        apb_expect(ADDRESS_TLAS_ROOT, scene_info[0], 1'b0);
        apb_expect(ADDRESS_ENABLE, ENABLE_RESET, 1'b0);
        apb_write(ADDRESS_ENABLE, 32'h0000_001E, 1'b0);
        queue_stray(1, {160'h0, 21'h0, 32'h0000_0007, 32'h0000_0001, 2'd1, 3'd2, 6'd3});
        queue_stray(3, {7'h0, 16'h0001, 32'h4000_0001, 192'h0, 3'd1, 6'd4});
      end
    join
    pipe_hold    = 1'b0;
    allowed_mask = 6'h1E;
    release_time = $realtime;
    $display("[%0d] %0d rays dropped by the core reset", cycle, rays_dropped);

    // Access the registers and offer a ray in the first cycle after the reset
    accepted = rays_accepted;
    fork
      begin
        apb_read(ADDRESS_STATUS, status, 1'b0);
        apb_read(ADDRESS_STATUS, status, 1'b0);
        if (status[STATUS_CORE_RESET])
          fail($sformatf("STATUS 0x%08h still shows the core in reset at the second read after rst_n", status));
        apb_expect(ADDRESS_ENABLE, 32'h0000_001E, 1'b0);
        apb_expect(ADDRESS_TLAS_ROOT, scene_info[0], 1'b0);
      end
      begin
        while (rays_accepted == accepted && $realtime - release_time < 1us)
          @(posedge clk);
        $display("[%0d] first ray taken %0.1f ns after rst_n rose", cycle, ($realtime - release_time) / 1ns);
        if ($realtime - release_time > RESEND_APB_CYCLES * APB_PERIOD_NS * 1ns + 4 * period_ns * 1ns)
          fail("ray_in_ready stays low longer than 16 apb_pclk cycles after rst_n");
      end
    join

    // Resume with the registers' configuration
    wait_drained(DRAIN_LIMIT_CYCLES);
    wait_config_done();
    check_counters();
  endtask

  task automatic run_reset_apb();
    realtime release_time;
    int      waiting;
    int      stable;
    load_scene("workload");
    set_root(scene_info[0]);
    queue_rays(0, 600);
    source_enable = 1'b1;
    while (rays_accepted < 250)
      @(posedge clk);

    // Reset the APB domain alone while dispatch goes on
    pulse_apb_reset();
    release_time = $realtime;

    // Access the registers in the first cycle after the reset
    apb_expect(ADDRESS_ENABLE, ENABLE_RESET, 1'b0);
    apb_expect(ADDRESS_TLAS_ROOT, 32'h0, 1'b0);

    // The cleared enable mask stops dispatch within 10 apb_pclk cycles
    while ($realtime - release_time < MASK_CLEAR_APB_CYCLES * APB_PERIOD_NS * 1ns)
      @(posedge clk);
    dispatch_stopped = 1'b1;
    wait_config_done();
    apb_expect(ADDRESS_ENABLE, ENABLE_RESET, 1'b0);

    // Let the dispatched rays finish on their own root
    stable = 0;
    while (stable < 500) begin
      @(posedge clk);
      if (rays_in_flight == unbound_ids.size())
        stable++;
      else
        stable = 0;
    end
    waiting = rays_in_flight;
    $display("[%0d] rays in flight finished, %0d accepted rays wait for an enabled partition", cycle, waiting);
    check_counters();

    // Enable dispatch again without a root write, so the core keeps its root.
    // The waiting rays' watchdogs start now.
    foreach (unbound_ids[i])
      ray_start[unbound_ids[i]] = cycle;
    dispatch_stopped = 1'b0;
    set_enable(6'h3F);
    wait_drained(DRAIN_LIMIT_CYCLES);
    apb_expect(ADDRESS_TLAS_ROOT, 32'h0, 1'b0);
    check_counters();
  endtask

  task automatic run_counter_reset_apb();
    realtime limit;
    realtime fall_time;
    realtime rise_time;
    limit = counter_age_limit();
    load_scene("workload");
    set_root(scene_info[0]);
    pipe_latency_min = COUNTER_PIPE_LATENCY;
    pipe_latency_max = COUNTER_PIPE_LATENCY;

    // Fill every slot, so that node requests go out nearly every cycle
    queue_fresh_rays(BLOCK_SLOTS + COUNTER_SOURCE_DEPTH);
    source_enable = 1'b1;
    while (rays_accepted < BLOCK_SLOTS)
      @(posedge clk);
    wait_cycles(200);
    $display("[%0d] %0d rays in flight, %0d node requests", cycle, rays_in_flight, node_requests);

    for (int reset = 0; reset < COUNTER_RESETS; reset++) begin
      real phase;

      // Pulse apb_presetn for the minimum width, at a new place in the
      // sampling period and in the apb_pclk cycle each time
      if (source_pending < COUNTER_SOURCE_DEPTH)
        queue_fresh_rays(COUNTER_SOURCE_DEPTH - source_pending);
      phase = 0.1 + 0.8 * (real'(reset) * 0.618034 - $floor(real'(reset) * 0.618034));
      wait_cycles(20 + (reset * 41) % 67);
      @(posedge apb_pclk);
      #(phase * APB_PERIOD_NS * 1ns);
      apb_presetn = 1'b0;
      fall_time   = $realtime;
      #(MINIMUM_APB_RESET * APB_PERIOD_NS * 1ns);
      apb_presetn = 1'b1;
      rise_time   = $realtime;

      // Read from the first access after the release while the cleared enable mask stops dispatch
      fork
        begin
          while ($realtime - rise_time < MASK_CLEAR_APB_CYCLES * APB_PERIOD_NS * 1ns)
            @(posedge clk);
          dispatch_stopped = 1'b1;
        end
        read_visits_after_reset(reset, fall_time, rise_time);
      join

      // Enable dispatch again, restarting the watchdogs of the rays that waited
      foreach (unbound_ids[i])
        ray_start[unbound_ids[i]] = cycle;
      dispatch_stopped = 1'b0;
      apb_write(ADDRESS_ENABLE, ENABLE_RESET, 1'b0);
      wait_config_done();
    end

    // Drain, then check that no APB reset touched the counters
    wait_drained(DRAIN_LIMIT_CYCLES);
    check_counters();
    $display("[%0d] counter samples over %0d APB resets: %0d reads, %0d zero, %0d stale, oldest %0.1f ns, limit %0.1f ns; widest dating %0.1f ns; last zero read set up %0.1f ns after apb_presetn rose, %0.1f ns after it fell",
             cycle, COUNTER_RESETS, counter_reads, counter_zero_reads, counter_stale_reads,
             counter_oldest_age / 1ns, limit / 1ns, counter_widest_span / 1ns,
             counter_latest_zero / 1ns, counter_latest_zero_fall / 1ns);
  endtask

  task automatic run_apb();
    logic [31:0] value;

    // Reset values and the map
    apb_expect(ADDRESS_ENABLE, ENABLE_RESET, 1'b0);
    apb_expect(ADDRESS_TLAS_ROOT, 32'h0, 1'b0);
    apb_expect(ADDRESS_STATUS, 32'h0, 1'b0);
    apb_expect(ADDRESS_RAYS_ACCEPTED, 32'h0, 1'b0);
    apb_expect(ADDRESS_HITS_RETURNED, 32'h0, 1'b0);
    apb_expect(ADDRESS_NODE_VISITS, 32'h0, 1'b0);
    apb_expect(ADDRESS_STRAY_RESPONSES, 32'h0, 1'b0);
    apb_expect(12'h00C, 32'h0, 1'b1);
    apb_expect(12'h020, 32'h0, 1'b1);
    apb_expect(12'h001, 32'h0, 1'b1);
    apb_expect(12'h006, 32'h0, 1'b1);
    apb_expect(12'h400, 32'h0, 1'b1);
    apb_expect(12'hFFC, 32'h0, 1'b1);

    // Writes to every kind of address
    apb_write(ADDRESS_ENABLE, 32'hFFFF_FFD5, 1'b0);
    apb_expect(ADDRESS_ENABLE, 32'h0000_0015, 1'b0);
    apb_write(ADDRESS_TLAS_ROOT, 32'hA5A5_5A5A, 1'b0);
    apb_expect(ADDRESS_TLAS_ROOT, 32'hA5A5_5A5A, 1'b0);
    apb_write(ADDRESS_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDRESS_RAYS_ACCEPTED, 32'h1234_5678, 1'b1);
    apb_write(ADDRESS_HITS_RETURNED, 32'h1234_5678, 1'b1);
    apb_write(ADDRESS_NODE_VISITS, 32'h1234_5678, 1'b1);
    apb_write(ADDRESS_STRAY_RESPONSES, 32'h1234_5678, 1'b1);
    apb_write(12'h00C, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'h001, 32'h0000_0000, 1'b1);
    apb_write(12'h005, 32'h0000_0000, 1'b1);
    apb_write(12'h800, 32'hFFFF_FFFF, 1'b1);
    wait_config_done();
    apb_expect(ADDRESS_STATUS, 32'h0, 1'b0);
    apb_expect(ADDRESS_ENABLE, 32'h0000_0015, 1'b0);
    apb_expect(ADDRESS_TLAS_ROOT, 32'hA5A5_5A5A, 1'b0);
    apb_expect(ADDRESS_NODE_VISITS, 32'h0, 1'b0);
    apb_expect(ADDRESS_STRAY_RESPONSES, 32'h0, 1'b0);
    allowed_mask = 6'h15;
    current_root = 32'hA5A5_5A5A;

    // No partition enabled, so no ray is taken
    load_scene("workload");
    set_enable(6'h00);
    set_root(scene_info[0]);
    queue_rays(0, 300);
    source_enable = 1'b1;
    wait_cycles(300);
    if (rays_accepted != 0)
      fail($sformatf("%0d rays taken with no partition enabled", rays_accepted));

    // Enable mask changes in mid-traffic, the last of two writes applies
    set_enable(6'h15);
    while (rays_accepted < 150)
      @(posedge clk);
    allowed_mask = 6'h3F;
    apb_write(ADDRESS_ENABLE, 32'h0000_0010, 1'b0);
    set_enable(6'h2A);
    wait_drained(DRAIN_LIMIT_CYCLES);

    // A TLAS root written in mid-traffic waits until no ray is in flight
    queue_rays(300, 150);
    while (source_pending > 0 || ray_in_valid)
      @(posedge clk);
    source_enable = 1'b0;
    load_scene("two_instances");
    apb_write(ADDRESS_TLAS_ROOT, 32'h4000_0FFF, 1'b0);
    apb_write(ADDRESS_TLAS_ROOT, scene_info[0], 1'b0);
    apb_read(ADDRESS_STATUS, value, 1'b0);
    while (value[STATUS_CONFIG_BUSY])
      apb_read(ADDRESS_STATUS, value, 1'b0);
    $display("[%0d] root written with %0d rays in flight, STATUS 0x%08h", cycle, rays_in_flight, value);
    if (rays_in_flight > 0) begin
      dispatch_held = 1'b1;
      if (!value[STATUS_ROOT_PENDING])
        fail($sformatf("STATUS 0x%08h shows no pending root with %0d rays in flight", value, rays_in_flight));
    end else begin
      fail("rays drained before the root write; no pending root to check");
    end
    apb_expect(ADDRESS_TLAS_ROOT, scene_info[0], 1'b0);
    current_root = scene_info[0];
    queue_rays(0, scene_count);
    source_enable = 1'b1;
    wait_drained(DRAIN_LIMIT_CYCLES);
    apb_expect(ADDRESS_STATUS, 32'h0, 1'b0);
    check_counters();
  endtask

  task automatic run_stray();

    // Strays of every kind with no ray in the block
    queue_stray(0, {161'h0, 32'h4000_0001, 52'h0, 2'd0, 3'd0, 6'd5});
    queue_stray(1, {160'h0, 21'h0, 32'h1234_5678, 32'h0000_0001, 2'd1, 3'd2, 6'd22});
    queue_stray(2, {160'h0, 53'h0, 32'h6000_0001, 2'd3, 3'd4, 6'd39});
    queue_stray(0, {160'h0, 21'h0, 32'h1234_5678, 32'h0000_0001, 2'd1, 3'd6, 6'd1});
    queue_stray(1, {160'h0, 53'h0, 32'h6000_0001, 2'd3, 3'd7, 6'd63});
    queue_stray(2, {160'h0, 87'h0, 3'd5, 6'd63});
    queue_stray(3, {7'h0, 16'h0001, 32'h4000_0001, 192'h0, 3'd3, 6'd9});
    queue_stray(3, {7'h0, 16'h0002, 32'h4000_0002, 192'h0, 3'd6, 6'd9});
    wait_cycles(100);
    check_counters();

    // Strays to every tag with no ray in the block
    sweep_tags("with no ray in the block", 1'b0);
    wait_cycles(100);
    check_counters();

    // Strays to slots that wait for their transform
    load_scene("instance_depth");
    set_root(scene_info[0]);
    transform_latency_min = 40;
    transform_latency_max = 60;
    strays_on_transform = 8;
    queue_rays(0, scene_count);
    source_enable = 1'b1;
    wait_drained(DRAIN_LIMIT_CYCLES);
    if (strays_on_transform != 0)
      fail("scene sent too few transform requests for the stray test");
    transform_latency_min = 8;
    transform_latency_max = 30;

    // Strays into a disabled partition in mid-traffic
    set_enable(6'h1F);
    load_scene("workload");
    set_root(scene_info[0]);
    queue_rays(0, 300);
    for (int n = 0; n < 12; n++) begin
      wait_cycles(97);
      queue_stray(n % 3, {160'h0, 21'h0, 32'h0000_0007, 32'h0000_0001, 2'd1, 3'd5, 6'(n * 5)});
    end
    wait_drained(DRAIN_LIMIT_CYCLES);
    check_counters();

    // Strays to every slot while it waits for its transform
    set_enable(6'h3F);
    sweep_waiting_slots();

    // Strays to every free tag while the partitions hold rays. Slow pipes keep
    // the rays in flight through the sweep.
    pipe_latency_min = 40;
    pipe_latency_max = 80;
    queue_rays(300, 200);
    while (source_pending > 0 || ray_in_valid || unbound_ids.size() != 0)
      @(posedge clk);
    sweep_tags("to free slots in mid-traffic", 1'b0);
    pipe_latency_min = 4;
    pipe_latency_max = 20;
    wait_drained(DRAIN_LIMIT_CYCLES);
    check_counters();
  endtask

  // Main sequence

  initial begin
    int seed;
    test_name = "workload";
    trace_ray = -1;
    failures = 0;
    keep_going = $test$plusargs("keep_going");
    void'($value$plusargs("trace_ray=%h", trace_ray));
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("[0] test %s, clk period %0.5f ns", test_name, period_ns);
    bench_geometry::load_tables(CASE_DIRECTORY);

    power_up();
    case (test_name)
      "workload":          run_workload();
      "idle":              run_idle();
      "partial":           run_partial();
      "stalls":            run_stalls();
      "restart":           run_restart();
      "instances":         run_instances();
      "closer_hits":       run_closer_hits();
      "bursts":            run_bursts();
      "reset_core":        run_reset_core();
      "reset_apb": begin
        run_reset_apb();
        run_counter_reset_apb();
      end
      "apb":               run_apb();
      "stray":             run_stray();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase

    // Close the run
    wait_cycles(20);
    if (rays_in_flight != 0 || source_pending != 0)
      fail($sformatf("%0d rays still in flight at the end", rays_in_flight));
    $display("[%0d] %0d rays checked, %0d dropped by reset, %0d node requests, %0d transforms, %0d strays",
             cycle, hits_returned, rays_dropped, node_requests, transform_requests, strays_seen);
    $display("[%0d] turnaround checks %0d, worst %0d cycles, limit %0d",
             cycle, turnaround_checks, turnaround_worst, TURNAROUND_LIMIT);
    $display("FIGURE cycles %0d", cycle);
    if (failures > 0) begin
      $display("BENCH FAIL %0d failures", failures);
      $error("%0d failures", failures);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
