// Colesberg-SPC top-level testbench
`timescale 1ns/1ps

module spc_tb;
  import spc_tb_pkg::*;

  localparam real    SAMPLE_NS = 1000.0 / 245.76;
  localparam real    WORD_NS = 3.2;
  localparam real    PCLK_NS = 10.0;
  localparam real    ORIGIN_NS = 50.0;
  localparam int     RING = 16384;
  localparam longint NEVER = 64'h3fffffffffffffff;

  localparam int ADDR_ID = 'h000;
  localparam int ADDR_MODE = 'h004;
  localparam int ADDR_LANES = 'h008;
  localparam int ADDR_RELEASE = 'h00C;
  localparam int ADDR_STATUS = 'h010;
  localparam int ADDR_ERRORS = 'h014;
  localparam int ADDR_GROUPS = 'h018;
  localparam int ADDR_MODE_GROUP = 'h01C;
  localparam int ADDR_TABLE = 'h800;
  localparam logic [31:0] ID_VALUE = 32'h5350_0144;

  // run options
  string test_name = "workload";
  int    seed = 1;
  real   core_period = 0.7407;
  int    error_count = 0;
  int    engine_count = ENGINE_COUNT;
  bit    trace = 0;
  longint unsigned random_state = 0;

  // ports
  logic [3:0]  lane_clk = '0;
  logic [3:0]  lane_rst_n = '1;
  logic [31:0] lane_data [4] = '{default: '0};
  logic        smp_valid;
  logic [1:0]  smp_tag;
  logic [31:0] smp_data;
  logic        pclk = 0;
  logic        presetn = 1;
  logic        psel = 0;
  logic        penable = 0;
  logic        pwrite = 0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        core_clk = 0;
  logic        core_rst_n = 1;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  spc dut (
    .lane_clk0(lane_clk[0]), .lane_clk1(lane_clk[1]), .lane_clk2(lane_clk[2]), .lane_clk3(lane_clk[3]),
    .lane_rst_n0(lane_rst_n[0]), .lane_rst_n1(lane_rst_n[1]), .lane_rst_n2(lane_rst_n[2]),
    .lane_rst_n3(lane_rst_n[3]),
    .lane_data0(lane_data[0]), .lane_data1(lane_data[1]), .lane_data2(lane_data[2]), .lane_data3(lane_data[3]),
    .smp_valid(smp_valid), .smp_tag(smp_tag), .smp_data(smp_data),
    .pclk(pclk), .presetn(presetn), .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr),
    .pwdata(pwdata), .prdata(prdata), .pready(pready), .pslverr(pslverr),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  // Assert every reset at time 0 with a falling edge. A reset that is merely low from the start gives the
  // asynchronous reset flops no event, so the synchronizers would only clear at the first clock edge.
  initial begin
    core_rst_n = 0;
    presetn = 0;
    lane_rst_n = '0;
  end

  // ------------------------------------------------------------------
  // Messages and random numbers

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25) $display("ERROR %0.1f ns: %s", $realtime, message);
    if (error_count == 25) $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic longint unsigned mix(longint unsigned z);
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  function automatic int random_below(int limit);
    random_state += 64'h9e3779b97f4a7c15;
    return int'(mix(random_state) % longint'(limit));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random_below(1000000)) / 1000000.0;
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  real lane_period [4] = '{default: WORD_NS};
  real lane_start_delay [4] = '{default: 1.0};
  real lane_first_edge [4] = '{default: 0.0};
  bit  lane_running [4] = '{default: 0};
  longint core_edge = 0;
  real    core_edge_time = 0.0;

  // Clock edges since each reset fell
  real core_reset_fall = 0.0;
  int  core_reset_edges = 0;
  bit  sample_judged = 0;
  real bus_reset_fall = 0.0;
  int  bus_reset_edges = 0;
  bit  bus_judged = 0;

  // Engine clock gates: closed outside these windows while the engine is disabled in the mode in force. A clear
  // ends 128 edges after the switch edge, and the switch lies within the MODE write.
  localparam longint GATE_RESET_EDGES = 160;
  localparam longint GATE_MODE_EDGES = 144;
  longint   gate_free_until = NEVER;
  bit [7:0] gate_enables = '0;
  bit       gate_known = 0;

  // Mode table as the bus wrote it, for the enables of a loaded mode
  logic [63:0] bus_table [256] = '{default: '0};
  bit          bus_table_known [256] = '{default: 0};
  logic [31:0] bus_holding = '0;
  bit          bus_holding_known = 0;

  initial begin
    real next = 0.0;
    forever begin
      next += core_period / 2.0;
      #(next - $realtime) core_clk = ~core_clk;
    end
  end

  initial begin
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      real next;
      forever begin
        wait (lane_running[lane]);
        next = $realtime + lane_start_delay[lane];
        lane_first_edge[lane] = next + lane_period[lane] / 2.0;
        while (lane_running[lane]) begin
          next += lane_period[lane] / 2.0;
          #(next - $realtime) lane_clk[lane] = 1'b1;
          next += lane_period[lane] / 2.0;
          #(next - $realtime) lane_clk[lane] = 1'b0;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    core_edge++;
    core_edge_time = $realtime;
    if (!core_rst_n && $realtime > core_reset_fall && core_reset_edges < 3) core_reset_edges++;
    if (!core_rst_n && core_reset_edges == 3) begin
      sample_judged = 1;
      port_checks_armed = 1;
    end
    gate_closed = core_rst_n && gate_known && core_edge > gate_free_until ? ~gate_enables & engine_mask() : '0;
  end

  // Count clock edges from each reset's fall; an edge at the very time of the fall is not counted
  always @(negedge core_rst_n) begin
    core_reset_fall = $realtime;
    core_reset_edges = 0;
    for (int lane = 0; lane < 4; lane++) buffer_reset_time[lane] = $realtime;
    gate_free_until = NEVER;
    gate_enables = '0;
    gate_known = 1;
    bus_holding_known = 0;
    bus_table_known = '{default: 0};
  end

  // After core reset a clear runs, which ends within this many edges of the release
  always @(posedge core_rst_n) gate_free_until = core_edge + GATE_RESET_EDGES;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    always @(negedge lane_rst_n[lane]) buffer_reset_time[lane] = $realtime;
  end

  always @(posedge pclk) begin
    if (!presetn && $realtime > bus_reset_fall && bus_reset_edges < 3) bus_reset_edges++;
    if (!presetn && bus_reset_edges == 3) bus_judged = 1;
  end

  always @(negedge presetn) begin
    bus_reset_fall = $realtime;
    bus_reset_edges = 0;
  end

  // Pick a lane clock with an offset of up to 100 ppm and a random phase
  function automatic void randomize_lane_clock(int lane);
    lane_period[lane] = WORD_NS * (1.0 + random_real(-100e-6, 100e-6));
    lane_start_delay[lane] = random_real(0.05, WORD_NS);
  endfunction

  task automatic stop_lane_clock(int lane);
    lane_running[lane] = 0;
    wait (lane_clk[lane] == 1'b0);
    #(WORD_NS);
  endtask

  // ------------------------------------------------------------------
  // Sample source: spurs at the modes' frequencies plus noise

  real spur_cycles [MAX_ENGINES] = '{default: 0.0};
  real spur_amplitude [MAX_ENGINES] = '{default: 0.0};
  real spur_offset [MAX_ENGINES][4] = '{default: '{default: 0.0}};
  int  noise_amplitude = 300;

  int     sample_i [4][RING] = '{default: '{default: 0}};
  int     sample_q [4][RING] = '{default: '{default: 0}};
  longint sample_tag [4][RING] = '{default: '{default: -1}};
  real    capture_time [4][RING] = '{default: '{default: 0.0}};
  real    capture_period [4][RING] = '{default: '{default: 0.0}};
  longint capture_tag [4][RING] = '{default: '{default: -1}};
  longint newest_sample = -1;

  // Pin and output times of each sample, by lane and instant, while a run accounts for its samples
  bit     account_samples = 0;
  real    entry_time [4][longint];
  real    exit_time [4][longint];
  real    port_times [4][$];

  function automatic int noise(int lane, longint n, int part);
    longint unsigned h = mix(longint'(seed) * 64'h100000001b3 ^ (longint'(n) << 4) ^ longint'(lane * 2 + part));
    return int'(h % longint'(2 * noise_amplitude + 1)) - noise_amplitude;
  endfunction

  function automatic int clamp_sample(real value);
    int v = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (v > 32767) v = 32767;
    if (v < -32767) v = -32767;
    return v;
  endfunction

  function automatic void make_sample(int lane, longint n);
    real acc_i = 0.0;
    real acc_q = 0.0;
    int  slot = int'(n % RING);
    for (int e = 0; e < engine_count; e++) begin
      real turns, angle;
      if (spur_amplitude[e] == 0.0) continue;
      turns = spur_cycles[e] * real'(n);
      turns = turns - $floor(turns) + spur_offset[e][lane];
      angle = 2.0 * 3.14159265358979 * turns;
      acc_i += spur_amplitude[e] * $cos(angle);
      acc_q += spur_amplitude[e] * $sin(angle);
    end
    sample_i[lane][slot] = clamp_sample(acc_i + real'(noise(lane, n, 0)));
    sample_q[lane][slot] = clamp_sample(acc_q + real'(noise(lane, n, 1)));
    sample_tag[lane][slot] = n;
    if (n > newest_sample) newest_sample = n;
  endfunction

  // ------------------------------------------------------------------
  // Lane transmitters

  int     frame_length = 40;
  real    item_period = SAMPLE_NS;
  longint next_item [4] = '{default: 0};
  int     control_run [4] = '{default: 0};
  longint pin_sample [4] = '{default: -1};
  real    skew_words [4] = '{default: 0.0};
  int     extra_fill_percent = 0;
  longint missing_marker [4][$];

  function automatic bit marker_missing(int lane, longint frame);
    foreach (missing_marker[lane][k]) begin
      if (missing_marker[lane][k] != frame) continue;
      missing_marker[lane].delete(k);
      return 1;
    end
    return 0;
  endfunction

  function automatic void set_frame_length(int length);
    frame_length = length;
    item_period = SAMPLE_NS * real'(length) / real'(length + 1);
  endfunction

  // Time at which the transmitter schedules instant n on a lane, before it waits for a lane clock edge
  function automatic real sample_due(int lane, longint n);
    longint item = (n / frame_length) * (frame_length + 1) + n % frame_length + 1;
    return ORIGIN_NS + real'(item) * item_period + skew_words[lane] * WORD_NS;
  endfunction

  // Markers take an item slot of their own, so each lane's samples stay within a word of their instants
  function automatic void transmit(int lane);
    real    pin_time = $realtime + lane_period[lane] / 2.0;
    real    due;
    longint item = next_item[lane];
    int     position;
    bit     extra;

    due = ORIGIN_NS + real'(item) * item_period + skew_words[lane] * WORD_NS;
    // Allow 10 ps beyond two words: lane edges fall on whole picoseconds, so an item that an extra fill delayed
    // from just under one word late can be due a fraction of a picosecond more than two lane periods ago.
    if (due < pin_time - 2.0 * lane_period[lane] - 0.01) begin
      item = longint'($ceil((pin_time - lane_period[lane] - ORIGIN_NS - skew_words[lane] * WORD_NS) / item_period));
      due = ORIGIN_NS + real'(item) * item_period + skew_words[lane] * WORD_NS;
    end
    position = int'(item % (frame_length + 1));

    extra = extra_fill_percent > 0 && control_run[lane] == 0 && position != 0 && due <= pin_time
            && due > pin_time - lane_period[lane] && random_below(100) < extra_fill_percent;

    pin_sample[lane] = -1;
    if (due <= pin_time && !extra) begin
      longint frame = item / (frame_length + 1);
      if (position == 0 && marker_missing(lane, frame)) begin
        lane_data[lane] = {16'h8000, 4'h2, 12'(frame % 4096)};
        control_run[lane]++;
      end else if (position == 0) begin
        lane_data[lane] = {16'h8000, 4'h1, 12'(frame % 4096)};
        control_run[lane]++;
      end else begin
        longint n = frame * frame_length + position - 1;
        int slot = int'(n % RING);
        make_sample(lane, n);
        lane_data[lane] = {16'(sample_i[lane][slot]), 16'(sample_q[lane][slot])};
        pin_sample[lane] = n;
        control_run[lane] = 0;
      end
      item++;
    end else begin
      lane_data[lane] = {16'h8000, 4'(2 + random_below(14)), 12'(random_below(4096))};
      control_run[lane]++;
    end
    next_item[lane] = item;
    if (control_run[lane] > 3) fail($sformatf("bench: lane %0d sent %0d control words in a row", lane, control_run[lane]));
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_transmitter
    always @(negedge lane_clk[lane]) transmit(lane);
    always @(posedge lane_clk[lane]) begin
      if (pin_sample[lane] >= 0) begin
        capture_time[lane][int'(pin_sample[lane] % RING)] = $realtime;
        capture_period[lane][int'(pin_sample[lane] % RING)] = lane_period[lane];
        capture_tag[lane][int'(pin_sample[lane] % RING)] = pin_sample[lane];
        if (account_samples) entry_time[lane][pin_sample[lane]] = $realtime;
      end
    end
  end

  function automatic void start_transmitters();
    longint first = longint'($ceil(($realtime + 20.0 - ORIGIN_NS) / item_period));
    for (int lane = 0; lane < 4; lane++) begin
      next_item[lane] = first;
      control_run[lane] = -16;
      pin_sample[lane] = -1;
      lane_data[lane] = 32'h8000_2000;
    end
  endfunction

  // ------------------------------------------------------------------
  // Register bus master

  bit          bus_busy = 0;
  longint      bus_done_edge = 0;
  bit          bus_request = 0;
  bit          bus_write = 0;
  int          bus_address = 0;
  logic [31:0] bus_data = '0;
  bit          bus_immediate = 0;
  logic [31:0] bus_read_data = '0;
  bit          bus_error = 0;
  bit          bus_dropped = 0;

  task automatic apb_access(input bit write, input int address, input logic [31:0] data, input bit immediate,
                            output logic [31:0] read_data, output bit error, output bit dropped);
    while (bus_busy) @(negedge pclk);
    bus_busy = 1;
    bus_write = write;
    bus_address = address;
    bus_data = data;
    bus_immediate = immediate;
    bus_request = 1;
    wait (!bus_request);
    read_data = bus_read_data;
    error = bus_error;
    dropped = bus_dropped;
    bus_busy = 0;
  endtask

  // Follow the mode table and the engine enables in force from the writes that the bus performed
  function automatic void record_write(int address, logic [31:0] data, bit error, bit dropped);
    bit performed = !error && !dropped;
    if (address >= ADDR_TABLE) begin
      int entry = (address >> 3) & 255;
      if ((address & 4) == 0) begin
        bus_holding = data;
        bus_holding_known = performed;
      end else begin
        bus_table[entry] = {data, bus_holding};
        bus_table_known[entry] = performed && bus_holding_known;
      end
    end else if ((address & 'hffc) == ADDR_MODE) begin
      int mode = int'(data[4:0]);
      if (performed) begin
        gate_known = 1;
        for (int e = 0; e < engine_count; e++) begin
          gate_enables[e] = bus_table[8 * mode + e][54];
          if (!bus_table_known[8 * mode + e]) gate_known = 0;
        end
        gate_free_until = core_edge + GATE_MODE_EDGES;
      end else if (core_rst_n) begin
        // The write may have been performed, a little after the bus side gave up
        gate_known = 0;
        gate_free_until = core_edge + GATE_MODE_EDGES + 64;
      end
    end
  endfunction

  // One bus master process, so that the protocol exists once in the compiled bench
  initial begin
    forever begin
      int waits;
      wait (bus_request);
      waits = 0;
      if (!bus_immediate) @(negedge pclk);
      bus_read_data = '0;
      bus_error = 0;
      bus_dropped = 0;
      if (bus_write && (bus_address & 'hffc) == ADDR_MODE) gate_free_until = NEVER;
      psel = 1;
      penable = 0;
      pwrite = bus_write;
      paddr = 12'(bus_address);
      pwdata = bus_data;
      @(negedge pclk);
      penable = 1;
      forever begin
        #1;
        if (!presetn) begin
          bus_dropped = 1;
          break;
        end
        if (pready) begin
          if (waits == 0) fail($sformatf("pready high in the first access cycle (address 0x%03x)", bus_address));
          bus_read_data = prdata;
          bus_error = pslverr;
          @(posedge pclk);
          break;
        end
        @(negedge pclk);
        waits++;
        if (waits > 100) begin
          fail($sformatf("register access to 0x%03x never completed", bus_address));
          break;
        end
      end
      bus_done_edge = core_edge;
      if (bus_write) record_write(bus_address, bus_data, bus_error, bus_dropped);
      if (!bus_dropped) @(negedge pclk);
      psel = 0;
      penable = 0;
      pwrite = 0;
      bus_request = 0;
    end
  end

  // Watch the bus outputs in every bus reset, from its third pclk edge until presetn rises
  int bus_reset_checks = 0;

  initial begin
    forever begin
      @(pready, pslverr, prdata, presetn, pclk);

      // Sample 1 ps later, so that the netlist's zero-delay logic has settled
      #0.001;
      if (!presetn && bus_reset_edges == 3) begin
        bus_reset_checks++;
        if (pready !== 0 || pslverr !== 0 || prdata !== 0)
          fail($sformatf("bus outputs %b %b 0x%08x in bus reset, from the third pclk edge", pready, pslverr, prdata));
      end
    end
  end

  task automatic reg_write(int address, logic [31:0] data);
    logic [31:0] ignored;
    bit error, dropped;
    apb_access(1, address, data, 0, ignored, error, dropped);
    if (error) fail($sformatf("write 0x%08x to 0x%03x ended with pslverr", data, address));
  endtask

  task automatic reg_read(int address, output logic [31:0] data);
    bit error, dropped;
    apb_access(0, address, 0, 0, data, error, dropped);
    if (error) fail($sformatf("read of 0x%03x ended with pslverr", address));
  endtask

  task automatic expect_read(int address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03x read 0x%08x, expected 0x%08x (mask 0x%08x)", what, address, data, expected, mask));
  endtask

  // ------------------------------------------------------------------
  // Mode table and mode changes

  logic [63:0] table_copy [256] = '{default: '0};
  bit          table_known [256] = '{default: 0};

  typedef struct {
    longint group_number;
    engine_setting_t setting[MAX_ENGINES];
    longint start_edge;
    longint done_edge;
    longint switch_edge;
    bit     resolved;
    bit     applied;
  } mode_switch_t;

  mode_switch_t switches[$];
  int     mode_hold = 0;
  longint hold_edge = 0;
  int     release_value = 64;

  function automatic logic [63:0] table_word(bit enable, longint freq, int kp, int ki, int mu);
    return {9'd0, enable, 4'(mu), 5'(ki), 5'(kp), 40'(freq)};
  endfunction

  task automatic table_write(int entry, logic [63:0] word);
    reg_write(ADDR_TABLE + entry * 8, word[31:0]);
    reg_write(ADDR_TABLE + entry * 8 + 4, word[63:32]);
    table_copy[entry] = word;
    table_known[entry] = 1;
  endtask

  task automatic table_check(int entry, logic [63:0] expected, string what);
    expect_read(ADDR_TABLE + entry * 8, expected[31:0], '1, what);
    expect_read(ADDR_TABLE + entry * 8 + 4, expected[63:32], '1, what);
  endtask

  typedef struct {
    longint earliest;
    longint latest;
    engine_setting_t setting[MAX_ENGINES];
    bit     found;
  } uncertain_t;

  uncertain_t uncertain[$];

  function automatic void mode_settings(int mode, output engine_setting_t setting[MAX_ENGINES]);
    for (int e = 0; e < MAX_ENGINES; e++) setting[e] = '{enable: 0, freq: 0, kp: 0, ki: 0, mu: 0};
    for (int e = 0; e < engine_count; e++) begin
      if (!table_known[8 * mode + e]) fail($sformatf("bench: mode %0d word %0d was never written", mode, e));
      setting[e] = decode_table_word(table_copy[8 * mode + e]);
    end
  endfunction

  // Write MODE without reading MODE_GROUP; the checker then finds the switch edge from the first blank prediction
  task automatic set_mode_unresolved(int mode);
    uncertain_t change;
    if (mode_hold == 0) hold_edge = core_edge;
    mode_hold++;
    change.earliest = core_edge;
    reg_write(ADDR_MODE, mode);
    change.latest = bus_done_edge;
    mode_settings(mode, change.setting);
    change.found = 0;
    uncertain.push_back(change);
    mode_hold--;
  endtask

  // Write MODE and hand the switch to the model once MODE_GROUP tells its first group
  task automatic set_mode(int mode);
    mode_switch_t change;
    logic [31:0] group;
    if (mode_hold == 0) hold_edge = core_edge;
    mode_hold++;
    change.start_edge = core_edge;
    reg_write(ADDR_MODE, mode);
    change.done_edge = bus_done_edge;
    reg_read(ADDR_MODE_GROUP, group);
    change.group_number = longint'(group);
    mode_settings(mode, change.setting);
    change.resolved = 0;
    change.applied = 0;
    change.switch_edge = 0;
    switches.push_back(change);
    mode_hold--;
  endtask

  // Spurs that match the engines of a mode, so that they have something to track
  function automatic void spurs_from_mode(int mode, real amplitude);
    for (int e = 0; e < engine_count; e++) begin
      engine_setting_t s = decode_table_word(table_copy[8 * mode + e]);
      spur_cycles[e] = real'(s.freq) / 1099511627776.0;
      spur_amplitude[e] = amplitude;
      for (int lane = 0; lane < 4; lane++) spur_offset[e][lane] = random_real(0.0, 1.0);
    end
  endfunction

  // ------------------------------------------------------------------
  // Output monitor: groups from the slot timing

  typedef struct {
    bit       reset_mark;
    longint   start_edge;
    bit [3:0] valid_mask;
    int       data_i [4];
    int       data_q [4];
    real      out_time [4];
  } group_t;

  group_t group_queue[$];
  group_t building = '{default: 0};
  bit     building_valid = 0;
  longint previous_start = -100;
  int     seen_count [4] = '{default: 0};
  bit     reset_seen = 0;
  longint reset_edge = 0;
  bit     reset_pushed = 0;

  function automatic void push_building();
    if (building_valid) group_queue.push_back(building);
    building_valid = 0;
  endfunction

  function automatic void monitor_sample();
    if (!core_rst_n && core_reset_edges == 3 && (smp_valid || smp_tag != 0 || smp_data != 0))
      fail($sformatf("sample outputs %b %0d 0x%08x in core reset, from the third core_clk edge", smp_valid, smp_tag,
                     smp_data));

    if (smp_valid) begin
      longint start;
      start = core_edge - 7 - longint'(smp_tag);
      if (!(building_valid && start == building.start_edge)) begin
        push_building();
        if (start < previous_start + 4)
          fail($sformatf("group overlap: path %0d at edge %0d starts a group at %0d, previous group at %0d",
                         smp_tag, core_edge, start, previous_start));
        building = '{default: 0};
        building.start_edge = start;
        building_valid = 1;
        previous_start = start;
      end
      building.valid_mask[smp_tag] = 1;
      building.data_i[smp_tag] = int'($signed(smp_data[31:16]));
      building.data_q[smp_tag] = int'($signed(smp_data[15:0]));
      building.out_time[smp_tag] = core_edge_time;
      seen_count[smp_tag]++;
      if (account_samples) port_times[smp_tag].push_back(core_edge_time);
    end else if (smp_tag != 0 || smp_data != 0) begin
      fail($sformatf("smp_tag/smp_data not zero (%0d, 0x%08x) while smp_valid is low", smp_tag, smp_data));
    end
  endfunction

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      if (!reset_seen) begin
        reset_seen = 1;
        reset_edge = core_edge;
        reset_pushed = 0;
      end
      if (!reset_pushed && core_edge > reset_edge + 6) begin
        group_t mark;
        push_building();
        mark = '{default: 0};
        mark.reset_mark = 1;
        mark.start_edge = core_edge;
        group_queue.push_back(mark);
        reset_pushed = 1;
        previous_start = -100;
      end
      lanes_enabled = '0;
    end else begin
      reset_seen = 0;
    end

    // Judge nothing until the first reset has acted, because the outputs are undefined from power-up
    if (sample_judged) monitor_sample();
    if (building_valid && core_edge >= building.start_edge + 10) push_building();
  end

  // ------------------------------------------------------------------
  // Allowed disturbances, by core edge

  typedef struct {
    int     lane;
    longint from_edge;
    longint to_edge;
  } allowance_t;

  allowance_t allowances[$];
  longint reference_from[$];
  int     reference_lane[$];

  function automatic int allow(int lane);
    allowances.push_back('{lane: lane, from_edge: core_edge, to_edge: NEVER});
    return allowances.size() - 1;
  endfunction

  function automatic void end_allowance(int index);
    allowances[index].to_edge = core_edge;
  endfunction

  function automatic bit allowed(int lane, longint at_edge);
    foreach (allowances[k])
      if (allowances[k].lane == lane && at_edge >= allowances[k].from_edge - 2 && at_edge <= allowances[k].to_edge)
        return 1;
    return 0;
  endfunction

  function automatic void set_reference(int lane);
    reference_from.push_back(core_edge);
    reference_lane.push_back(lane);
  endfunction

  function automatic int reference_at(longint at_edge);
    int lane = 0;
    foreach (reference_from[k]) if (reference_from[k] <= at_edge) lane = reference_lane[k];
    return lane;
  endfunction

  // ------------------------------------------------------------------
  // Checker: identify each group's sample instant and compare against the model

  canceller_model model = new();

  // Copies of the model that take another switch edge, kept while the outputs cannot tell them apart
  typedef struct {
    canceller_model model;
    int     switch_index;
    longint switch_edge;
  } alternate_t;

  alternate_t alternates[$];
  bit     trace_held = 0;
  int     trace_switch_index = -1;
  string  trace_lines[$];

  typedef struct {
    int     lane;
    longint first_n;
    longint first_edge;
    real    latency_min;
    real    latency_max;
    int     count;
    int     release_cycles;
  } epoch_t;

  epoch_t epochs[$];
  bit     epoch_valid = 0;
  longint last_n = -1;
  bit [3:0] previous_mask = '0;
  longint groups_checked = 0;
  longint samples_checked = 0;
  longint mismatches = 0;
  int     checked_count [4] = '{default: 0};
  real    lane_latency_min [4];
  real    lane_latency_max [4];
  real    lane_excess_min [4];
  real    lane_excess_max [4];
  int     latency_misses = 0;
  longint join_by [4] = '{-1, -1, -1, -1};
  bit [3:0] lanes_enabled = '0;
  bit     rate_window = 0;
  real    rate_sum_n = 0.0, rate_sum_t = 0.0, rate_sum_nn = 0.0, rate_sum_nt = 0.0;
  real    rate_sum_pin_t = 0.0, rate_sum_pin_nt = 0.0, rate_sum_due_t = 0.0, rate_sum_due_nt = 0.0;
  real    rate_first_time = 0.0, rate_last_time = 0.0;
  longint rate_first_n = 0, rate_last_n = 0;
  int     rate_lane = 0;
  longint rate_groups = 0, rate_samples = 0;
  longint last_checked_edge = 0;
  int     watched_engine = -1;
  longint corrections_apart = 0;

  function automatic void clear_latency();
    for (int lane = 0; lane < 4; lane++) begin
      lane_latency_min[lane] = 1.0e9;
      lane_latency_max[lane] = -1.0e9;
      lane_excess_min[lane] = 1.0e9;
      lane_excess_max[lane] = -1.0e9;
    end
  endfunction

  function automatic bit sample_known(int lane, longint n);
    return n >= 0 && sample_tag[lane][int'(n % RING)] == n;
  endfunction

  function automatic bit model_matches(canceller_model candidate, group_t g, longint n);
    for (int p = 0; p < 4; p++) begin
      int slot = int'(n % RING);
      if (!g.valid_mask[p]) continue;
      if (!sample_known(p, n)) return 0;
      if (residual(sample_i[p][slot], candidate.y_sum_i[p]) != g.data_i[p]) return 0;
      if (residual(sample_q[p][slot], candidate.y_sum_q[p]) != g.data_q[p]) return 0;
    end
    return 1;
  endfunction

  function automatic bit group_matches(group_t g, longint n);
    return model_matches(model, g, n);
  endfunction

  // True when the four stored corrections of an engine differ pairwise by 2^20 or more, a sixteenth of a weight step
  function automatic bit corrections_differ(int e);
    for (int j = 0; j < 4; j++)
      for (int k = j + 1; k < 4; k++) begin
        longint difference = (model.correction[e][j] - model.correction[e][k]) & MASK40;
        if (difference > (MASK40 >>> 1)) difference = MASK40 + 1 - difference;
        if (difference < (64'sd1 <<< 20)) return 0;
      end
    return 1;
  endfunction

  // Void reads: S-11 < r <= S+128 of any switch; blank reads (prediction 0): S-4 < r <= S+128
  function automatic void switch_windows(longint start, output bit [3:0] void_mask, output bit [3:0] blank_mask,
                                         input int other_index = -1, input longint other_edge = 0);
    void_mask = '0;
    blank_mask = '0;
    foreach (switches[k]) begin
      longint switch_at = k == other_index ? other_edge : switches[k].switch_edge;
      if (!switches[k].resolved) continue;
      for (int p = 0; p < 4; p++) begin
        longint r = start + p;
        if (r > switch_at + 128) continue;
        if (r > switch_at - 11) void_mask[p] = 1;
        if (r > switch_at - 4) blank_mask[p] = 1;
      end
    end
  endfunction

  function automatic void trace_line(string text);
    if (!trace) return;
    if (trace_held) trace_lines.push_back(text);
    else $display("%s", text);
  endfunction

  // Print the held switch with the edge that the outputs chose, then the slots behind it
  function automatic void release_trace();
    if (!trace_held) return;
    trace_held = 0;
    if (trace_switch_index >= 0)
      trace_switch(switches[trace_switch_index].setting, 1, switches[trace_switch_index].switch_edge);
    foreach (trace_lines[k]) $display("%s", trace_lines[k]);
    trace_lines.delete();
    trace_switch_index = -1;
  endfunction

  // When no group is announced for a while after the load, the 16-edge limit can place the switch edge in the gap
  // before the first group of the new mode. The load lasts eight cycles and the group before the gap was announced
  // no later than its end, so the edge lies from six edges after that group's start to the NCO step.
  function automatic void open_switch(int index, longint lowest);
    if (lowest < switches[index].start_edge) lowest = switches[index].start_edge;
    if (lowest >= switches[index].switch_edge) return;
    note($sformatf("switch edge of MODE_GROUP %0d open from %0d to %0d, the outputs decide",
                   switches[index].group_number, lowest, switches[index].switch_edge));
    for (longint switch_at = lowest; switch_at < switches[index].switch_edge; switch_at++) begin
      alternate_t alternate;
      alternate.model = new model;
      alternate.switch_index = index;
      alternate.switch_edge = switch_at;
      alternates.push_back(alternate);
    end
  endfunction

  // Keep the models that explain the group, and make one of them the checker's model if its own does not
  function automatic void choose_model(group_t g);
    bit keep [$];
    bit primary;
    int promoted = -1;
    int index;
    if (alternates.size() == 0) return;
    index = alternates[0].switch_index;
    primary = group_matches(g, last_n + 1);
    foreach (alternates[a]) begin
      bit [3:0] void_mask, blank_mask;
      switch_windows(g.start_edge, void_mask, blank_mask, alternates[a].switch_index, alternates[a].switch_edge);
      alternates[a].model.predict(g.start_edge, g.valid_mask, void_mask, blank_mask);
      keep.push_back(model_matches(alternates[a].model, g, last_n + 1));
      if (!primary && keep[a] && promoted < 0) promoted = a;
    end
    if (!primary && promoted < 0) begin
      alternates.delete();
    end else begin
      if (promoted >= 0) begin
        model = alternates[promoted].model;
        switches[alternates[promoted].switch_index].switch_edge = alternates[promoted].switch_edge;
        keep[promoted] = 0;
      end
      for (int a = alternates.size() - 1; a >= 0; a--) if (!keep[a]) alternates.delete(a);
    end
    if (alternates.size() == 0) begin
      if (primary || promoted >= 0)
        note($sformatf("switch of MODE_GROUP %0d at edge %0d, from the outputs", switches[index].group_number,
                       switches[index].switch_edge));
      release_trace();
    end
  endfunction

  // Switch edge: the NCO step of the first group of the new mode, found ahead in the queue
  function automatic void resolve_switches(group_t current);
    foreach (switches[k]) begin
      longint offset;
      group_t first;
      group_t previous;
      bit     previous_checked = 0;
      if (switches[k].resolved) continue;
      offset = switches[k].group_number - model.group_number;
      if (offset < 0) begin
        fail($sformatf("bench: MODE_GROUP %0d is behind the checked groups (%0d)", switches[k].group_number,
                       model.group_number));
        switches[k].resolved = 1;
        switches[k].applied = 1;
        continue;
      end
      if (offset == 0) begin
        first = current;
        previous = '{default: 0};
        previous.start_edge = last_checked_edge;
        previous_checked = 1;
      end else if (offset - 1 < longint'(group_queue.size())) begin
        int index = int'(offset - 1);
        first = group_queue[index];
        previous = index == 0 ? current : group_queue[index - 1];
      end else continue;
      if (first.reset_mark) continue;
      switches[k].resolved = 1;
      switches[k].switch_edge = first.start_edge - 1;
      note($sformatf("switch of MODE_GROUP %0d: first group at edge %0d, write from %0d to %0d", switches[k].group_number,
                     first.start_edge, switches[k].start_edge, switches[k].done_edge));
      if (first.start_edge - 1 <= switches[k].done_edge && !previous.reset_mark && epoch_valid)
        open_switch(k, previous.start_edge + (previous_checked ? 7 : 6));
      if (first.start_edge - 1 > switches[k].done_edge) begin
        // no group was announced within 16 edges of the load, so the switch came earlier
        switches[k].switch_edge = switches[k].done_edge;
        if (first.start_edge <= switches[k].done_edge + 140)
          fail($sformatf("bench: switch edge of MODE_GROUP %0d not resolved (first group at %0d, write done at %0d)",
                         switches[k].group_number, first.start_edge, switches[k].done_edge));
      end else if (first.start_edge - 1 < switches[k].start_edge) begin
        fail($sformatf("first group %0d of a new mode started at edge %0d, before the MODE write began (%0d)",
                       switches[k].group_number, first.start_edge, switches[k].start_edge));
      end
    end
  endfunction

  function automatic void trace_switch(engine_setting_t setting[MAX_ENGINES], bit with_settings, longint switch_at);
    if (!trace) return;
    if (with_settings)
      for (int e = 0; e < engine_count; e++)
        $display("TRACE cfg %0d %0d %010x %0d %0d %0d", e, setting[e].enable, setting[e].freq, setting[e].kp,
                 setting[e].ki, setting[e].mu);
    $display("TRACE switch %0d", switch_at);
  endfunction

  // Hand every switch whose edge has passed to the model, oldest first
  function automatic void apply_switches(longint start);
    forever begin
      int next = -1;
      foreach (switches[k])
        if (switches[k].resolved && !switches[k].applied && switches[k].switch_edge <= start - 1
            && (next < 0 || switches[k].switch_edge < switches[next].switch_edge))
          next = k;
      if (next < 0) return;
      if (!model.switch_mode(switches[next].setting, switches[next].switch_edge))
        fail("bench: an update was still in flight at a switch edge");
      switches[next].applied = 1;

      // Alternates of an earlier switch agree from here on, because this one clears and restarts every engine
      for (int a = alternates.size() - 1; a >= 0; a--) begin
        if (alternates[a].switch_index != next) begin
          alternates.delete(a);
          continue;
        end
        alternates[a].model.discard_writes_after(alternates[a].switch_edge);
        void'(alternates[a].model.switch_mode(switches[next].setting, alternates[a].switch_edge));
      end
      release_trace();
      if (alternates.size() > 0) begin
        trace_held = 1;
        trace_switch_index = next;
      end else begin
        trace_switch(switches[next].setting, 1, switches[next].switch_edge);
      end
    end
  endfunction

  // Without MODE_GROUP the switch edge S is found from the first blank prediction, which is read at S-3
  function automatic void find_unresolved_switch(group_t g, inout bit [3:0] void_mask, inout bit [3:0] blank_mask);
    foreach (uncertain[k]) begin
      if (uncertain[k].found) continue;
      for (int b = 0; b < 4; b++) begin
        longint   switch_at = g.start_edge + b + 3;
        bit [3:0] trial_void = void_mask;
        bit [3:0] trial_blank = blank_mask;
        mode_switch_t change;
        if (switch_at < uncertain[k].earliest || switch_at > uncertain[k].latest) continue;
        for (int p = 0; p < 4; p++) begin
          if (g.start_edge + p > switch_at - 11) trial_void[p] = 1;
          if (g.start_edge + p > switch_at - 4) trial_blank[p] = 1;
        end
        model.predict(g.start_edge, g.valid_mask, trial_void, trial_blank);
        if (!group_matches(g, last_n + 1)) continue;
        change.group_number = -1;
        change.setting = uncertain[k].setting;
        change.start_edge = uncertain[k].earliest;
        change.done_edge = uncertain[k].latest;
        change.switch_edge = switch_at;
        change.resolved = 1;
        change.applied = 0;
        switches.push_back(change);
        uncertain[k].found = 1;
        model.discard_writes_after(switch_at);
        void_mask = trial_void;
        blank_mask = trial_blank;
        note($sformatf("switch without MODE_GROUP at edge %0d, first blank read at %0d", switch_at, switch_at - 3));
        return;
      end
    end
    model.predict(g.start_edge, g.valid_mask, void_mask, blank_mask);
  endfunction

  function automatic void check_group(group_t g);
    bit [3:0] void_mask;
    bit [3:0] blank_mask;
    longint   n = -1;
    bit       found = 0;
    bit       new_epoch = 0;
    int       x_i [4];
    int       x_q [4];
    int       e_i [4];
    int       e_q [4];
    int       reference;

    resolve_switches(g);
    apply_switches(g.start_edge);
    switch_windows(g.start_edge, void_mask, blank_mask);
    model.predict(g.start_edge, g.valid_mask, void_mask, blank_mask);
    if (epoch_valid) begin
      choose_model(g);
    end else if (alternates.size() > 0) begin
      alternates.delete();
      release_trace();
    end
    switch_windows(g.start_edge, void_mask, blank_mask);
    if (epoch_valid && !group_matches(g, last_n + 1)) find_unresolved_switch(g, void_mask, blank_mask);

    if (epoch_valid && group_matches(g, last_n + 1)) begin
      n = last_n + 1;
      found = 1;
    end else begin
      longint first_frame = (last_n + frame_length) / frame_length;
      longint oldest = newest_sample - RING + 64;
      if (first_frame * frame_length < oldest) first_frame = (oldest + frame_length - 1) / frame_length;
      for (longint f = first_frame; f * frame_length <= newest_sample; f++) begin
        if (group_matches(g, f * frame_length)) begin
          n = f * frame_length;
          found = 1;
          new_epoch = 1;
          break;
        end
      end
    end

    if (!found) begin
      string text = $sformatf("group at edge %0d matches no sent sample (continuation would be instant %0d):",
                              g.start_edge, last_n + 1);
      mismatches++;
      for (int p = 0; p < 4; p++) begin
        int slot = int'((last_n + 1) % RING);
        if (!g.valid_mask[p]) continue;
        text = {text, $sformatf(" path %0d got %0d/%0d", p, g.data_i[p], g.data_q[p])};
        if (sample_known(p, last_n + 1))
          text = {text, $sformatf(" expected %0d/%0d (x %0d/%0d, y %0d/%0d, void %0d, blank %0d)",
                                  residual(sample_i[p][slot], model.y_sum_i[p]),
                                  residual(sample_q[p][slot], model.y_sum_q[p]),
                                  sample_i[p][slot], sample_q[p][slot], model.y_sum_i[p], model.y_sum_q[p],
                                  void_mask[p], blank_mask[p])};
      end
      fail(text);
      if (!epoch_valid) return;
      n = last_n + 1;
    end

    // restarts and admission
    if (new_epoch) begin
      if (epoch_valid && !allowed(-1, g.start_edge))
        fail($sformatf("restart without cause: instant %0d follows %0d at edge %0d", n, last_n, g.start_edge));
      reference = reference_at(g.start_edge);

      // Take the lowest-numbered lane of the group while REF_LANE may still be unlocked
      if (!g.valid_mask[reference] && allowed(reference, g.start_edge))
        for (int p = 3; p >= 0; p--) if (g.valid_mask[p]) reference = p;
      if (!g.valid_mask[reference])
        fail($sformatf("reference lane %0d missing from the first group after a restart (edge %0d)", reference,
                       g.start_edge));
      epochs.push_back('{lane: reference, first_n: n, first_edge: g.start_edge, latency_min: 1.0e9,
                         latency_max: -1.0e9, count: 0, release_cycles: release_value});
      epoch_valid = 1;
      previous_mask = '0;

      // Lanes that lag the reference lane join at its first frame start, and lanes that lead it one frame later
      for (int p = 0; p < 4; p++) begin
        join_by[p] = -1;
        if (p == reference || !lanes_enabled[p] || allowed(p, g.start_edge)) continue;
        join_by[p] = skew_words[p] >= skew_words[reference] + 2.0 ? n : n + frame_length;
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (join_by[p] < 0) continue;
      if (g.valid_mask[p]) begin
        join_by[p] = -1;
      end else if (n >= join_by[p] && !allowed(p, g.start_edge + p)) begin
        fail($sformatf("path %0d not admitted by instant %0d, %0d frames after the restart at instant %0d", p, n,
                       (n - epochs[$].first_n) / frame_length, epochs[$].first_n));
        join_by[p] = -1;
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (g.valid_mask[p] && !previous_mask[p] && n % frame_length != 0)
        fail($sformatf("path %0d joined the groups at instant %0d, which is not a frame start", p, n));
      if (!g.valid_mask[p] && previous_mask[p] && !allowed(p, g.start_edge + 7 + p)
          && !(n % frame_length == 0 && allowed(-1, g.start_edge)))
        fail($sformatf("path %0d lost instant %0d (group at edge %0d)", p, n, g.start_edge));
    end
    previous_mask = g.valid_mask;
    last_n = n;

    // model update and bit-exact comparison
    for (int p = 0; p < 4; p++) begin
      int slot = int'(n % RING);
      x_i[p] = sample_i[p][slot];
      x_q[p] = sample_q[p][slot];
    end
    model.update(g.valid_mask, x_i, x_q, e_i, e_q);
    foreach (alternates[a]) begin
      int ignored_i [4], ignored_q [4];
      alternates[a].model.update(g.valid_mask, x_i, x_q, ignored_i, ignored_q);
    end
    if (watched_engine >= 0 && corrections_differ(watched_engine)) corrections_apart++;
    for (int p = 0; p < 4; p++)
      if (g.valid_mask[p])
        trace_line($sformatf("TRACE slot %0d %0d %04x%04x %04x%04x", g.start_edge + p, p, 16'(x_i[p]), 16'(x_q[p]),
                             16'(g.data_i[p]), 16'(g.data_q[p])));
    groups_checked++;
    last_checked_edge = g.start_edge;
    for (int p = 0; p < 4; p++) begin
      if (!g.valid_mask[p]) continue;
      samples_checked++;
      checked_count[p]++;
      if (found && (e_i[p] != g.data_i[p] || e_q[p] != g.data_q[p]))
        fail($sformatf("bench: model disagrees with its own match on path %0d", p));
      if (found && account_samples) exit_time[p][n] = g.out_time[p];
    end

    // latency of the reference lane, from its pin to the output edge
    if (epochs.size() > 0) begin
      int lane = epochs[$].lane;
      int slot = int'(n % RING);
      if (g.valid_mask[lane] && capture_tag[lane][slot] == n) begin
        real latency = g.out_time[lane] - capture_time[lane][slot];
        real excess = latency - capture_period[lane][slot] - real'(epochs[$].release_cycles + 7 + lane) * core_period;

        // RELEASE + 7 + p core cycles and one lane cycle, plus up to one core cycle; 3 ps cover the edge rounding
        if (excess < lane_excess_min[lane]) lane_excess_min[lane] = excess;
        if (excess > lane_excess_max[lane]) lane_excess_max[lane] = excess;
        if (excess < -0.003 || excess > core_period + 0.003) begin
          latency_misses++;
          if (latency_misses <= 3)
            fail($sformatf("lane %0d instant %0d: pin to output %0.3f ns, %0.3f cycles over the least latency (0 to 1)",
                           lane, n, latency, excess / core_period));
        end
        if (latency < epochs[$].latency_min) epochs[$].latency_min = latency;
        if (latency > epochs[$].latency_max) epochs[$].latency_max = latency;
        epochs[$].count++;
        if (latency < lane_latency_min[lane]) lane_latency_min[lane] = latency;
        if (latency > lane_latency_max[lane]) lane_latency_max[lane] = latency;
      end
    end

    if (rate_window && g.valid_mask == 4'hf) begin
      real t = g.out_time[0];
      real pin = capture_time[rate_lane][int'(n % RING)];
      real due = sample_due(rate_lane, n);
      if (capture_tag[rate_lane][int'(n % RING)] != n)
        fail($sformatf("bench: pin time of lane %0d instant %0d no longer known", rate_lane, n));
      if (rate_groups == 0) begin
        rate_first_time = t;
        rate_first_n = n;
      end
      rate_last_time = g.out_time[3];
      rate_last_n = n;
      rate_sum_n += real'(n);
      rate_sum_t += t;
      rate_sum_nn += real'(n) * real'(n);
      rate_sum_nt += real'(n) * t;
      rate_sum_pin_t += pin;
      rate_sum_pin_nt += real'(n) * pin;
      rate_sum_due_t += due;
      rate_sum_due_nt += real'(n) * due;
      rate_groups++;
      rate_samples += 4;
    end
  endfunction

  // A core reset disables every engine and clears the banks, which the trace gives as a switch to no engines
  function automatic void reset_checker(longint mark_edge);
    engine_setting_t none[MAX_ENGINES];
    alternates.delete();
    release_trace();
    model.reset();
    epoch_valid = 0;
    previous_mask = '0;
    for (int k = switches.size() - 1; k >= 0; k--) if (!switches[k].applied) switches.delete(k);
    uncertain.delete();
    trace_switch(none, 0, mark_edge + 16);
  endfunction

  // Groups are checked a little late, so that a MODE write in progress can be resolved first
  function automatic void process_groups(bit drain);
    while (group_queue.size() > 0) begin
      group_t g = group_queue[0];
      if (!drain) begin
        if (g.start_edge + 48 > core_edge) break;
        if (mode_hold > 0 && g.start_edge + 3 >= hold_edge - 12) break;
      end
      void'(group_queue.pop_front());
      if (g.reset_mark) reset_checker(g.start_edge);
      else check_group(g);
    end
  endfunction

  bit drain_request = 0;

  initial begin
    forever begin
      repeat (64) @(posedge core_clk);
      process_groups(drain_request);
      drain_request = 0;
    end
  end

  // Let the checker take every group seen so far
  task automatic drain_checker();
    drain_request = 1;
    wait (!drain_request);
  endtask

  // ------------------------------------------------------------------
  // Common steps

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  // Wait until every lane in the mask has delivered new samples
  task automatic wait_paths(bit [3:0] lanes, int count, real timeout_ns, string what);
    int  start [4];
    real limit = $realtime + timeout_ns;
    bit  done;
    for (int p = 0; p < 4; p++) start[p] = seen_count[p];
    do begin
      #(20.0);
      done = 1;
      for (int p = 0; p < 4; p++) if (lanes[p] && seen_count[p] < start[p] + count) done = 0;
    end while (!done && $realtime < limit);
    if (!done) begin
      string text = $sformatf("%s: paths %b did not deliver %0d samples within %0.0f ns (counts", what, lanes, count,
                              timeout_ns);
      for (int p = 0; p < 4; p++) text = {text, $sformatf(" %0d", seen_count[p] - start[p])};
      fail({text, ")"});
    end
  endtask

  // True when a path has delivered nothing for the given time
  task automatic expect_silent(int lane, real time_ns, string what);
    int start = seen_count[lane];
    #(time_ns);
    if (seen_count[lane] != start)
      fail($sformatf("%s: path %0d delivered %0d samples, expected none", what, lane, seen_count[lane] - start));
  endtask

  task automatic core_reset(real time_ns);
    core_rst_n = 0;
    #(time_ns);
    core_rst_n = 1;
  endtask

  // Standard mode: every engine on a spur of its own
  function automatic void fill_mode(int mode, bit [MAX_ENGINES-1:0] enables, int kp, int ki, int mu, int variant);
    for (int e = 0; e < 8; e++) begin
      longint freq = longint'((0.0371 + 0.0467 * real'(e) + 0.0013 * real'(variant)) * 1099511627776.0);
      table_copy[8 * mode + e] = table_word(enables[e], freq, kp, ki + e % 3, mu + e % 2);
      table_known[8 * mode + e] = 0;
    end
  endfunction

  task automatic write_mode(int mode);
    for (int e = 0; e < 8; e++) table_write(8 * mode + e, table_copy[8 * mode + e]);
  endtask

  task automatic enable_lanes(bit [3:0] enables, int reference);
    reg_write(ADDR_LANES, {4'd0, 12'(frame_length), 10'd0, 2'(reference), enables});
    lanes_enabled = enables;
  endtask

  // Lanes on, first epoch and every enabled path delivering
  task automatic bring_up(bit [3:0] enables, int reference);
    int restart = allow(-1);
    int lost [4];
    for (int p = 0; p < 4; p++) lost[p] = allow(p);
    set_reference(reference);
    enable_lanes(enables, reference);
    wait_paths(enables, 16, 3000.0, "bring-up");
    #(200.0);
    end_allowance(restart);
    for (int p = 0; p < 4; p++) end_allowance(lost[p]);
  endtask

  task automatic start_clocks();
    for (int lane = 0; lane < 4; lane++) begin
      randomize_lane_clock(lane);
      lane_running[lane] = 1;
    end
    start_transmitters();
  endtask

  task automatic power_on();
    core_rst_n = 0;
    presetn = 0;
    lane_rst_n = '0;
    start_clocks();
    #(40.0);
    if (!sample_judged || !bus_judged) fail("bench: power-on reset released before it had acted");
    core_rst_n = 1;
    presetn = 1;
    lane_rst_n = '1;
    #(60.0);
    expect_read(ADDR_ID, ID_VALUE, '1, "ID after power-on");
    model.engines = engine_count;
  endtask

  function automatic logic [7:0] engine_mask();
    return 8'((1 << engine_count) - 1);
  endfunction

  // Stop the traffic, let the checker catch up and compare the group count
  task automatic finish_traffic();
    int everything = allow(-1);
    int lost [4];
    logic [31:0] groups;
    for (int p = 0; p < 4; p++) lost[p] = allow(p);
    for (int lane = 0; lane < 4; lane++) stop_lane_clock(lane);
    #(1500.0);
    drain_checker();
    reg_read(ADDR_GROUPS, groups);
    if (groups != 32'(model.group_number))
      fail($sformatf("GROUPS reads %0d, the checker saw %0d groups", groups, model.group_number));
    note($sformatf("GROUPS %0d, every group seen", groups));
  endtask

  task automatic report_checks();
    note($sformatf("checked %0d groups, %0d samples (paths %0d %0d %0d %0d), %0d epochs", groups_checked,
                   samples_checked, checked_count[0], checked_count[1], checked_count[2], checked_count[3],
                   epochs.size()));
  endtask

  // Least-squares time per instant over the groups of the rate window, from the sums of one of their times
  function automatic real fitted_slope(real sum_t, real sum_nt);
    return (real'(rate_groups) * sum_nt - rate_sum_n * sum_t)
           / (real'(rate_groups) * rate_sum_nn - rate_sum_n * rate_sum_n);
  endfunction

  function automatic real fitted_rate(real sum_t, real sum_nt);
    return real'(rate_samples) / real'(rate_groups) / fitted_slope(sum_t, sum_nt) * 1000.0;
  endfunction

  function automatic string lane_counts(string what, longint count [4]);
    return $sformatf("%s %0d %0d %0d %0d (%0d)", what, count[0], count[1], count[2], count[3],
                     count[0] + count[1] + count[2] + count[3]);
  endfunction

  // Account for the samples that entered while the fitted groups left, from the first group's output to the last
  // one's. A sample is lost when the checker identified no output as it, and the count at the port must equal the
  // entries, less those still in flight at the end, plus those in flight at the start.
  function automatic void account_window();
    real    from_time = rate_first_time;
    real    to_time = rate_last_time;
    longint entered [4] = '{default: 0};
    longint left [4] = '{default: 0};
    longint carried_in [4] = '{default: 0};
    longint carried_out [4] = '{default: 0};
    longint lost [4] = '{default: 0};
    string  first_lost = "";
    account_samples = 0;
    if (rate_groups == 0) begin
      fail("bench: no group in the rate window, nothing to account for");
      return;
    end

    for (int lane = 0; lane < 4; lane++) begin
      longint n;
      if (entry_time[lane].first(n)) do begin
        real entry = entry_time[lane][n];
        if (entry < from_time || entry > to_time) continue;
        entered[lane]++;
        if (!exit_time[lane].exists(n)) begin
          if (lost[lane] == 0)
            first_lost = {first_lost, $sformatf(", lane %0d instant %0d at %0.3f ns", lane, n, entry)};
          lost[lane]++;
          fail($sformatf("lane %0d instant %0d entered at %0.3f ns and no output sample was identified as it", lane, n,
                         entry));
        end else if (exit_time[lane][n] > to_time) begin
          carried_out[lane]++;
        end
      end while (entry_time[lane].next(n));

      if (exit_time[lane].first(n)) do begin
        if (exit_time[lane][n] < from_time || exit_time[lane][n] > to_time) continue;
        if (!entry_time[lane].exists(n))
          fail($sformatf("bench: lane %0d instant %0d left at %0.3f ns with no recorded entry", lane, n,
                         exit_time[lane][n]));
        else if (entry_time[lane][n] < from_time) carried_in[lane]++;
      end while (exit_time[lane].next(n));

      foreach (port_times[lane][k])
        if (port_times[lane][k] >= from_time && port_times[lane][k] <= to_time) left[lane]++;
      if (left[lane] != entered[lane] - carried_out[lane] - lost[lane] + carried_in[lane])
        fail($sformatf("lane %0d: %0d samples left the sample port in the window, its entries account for %0d",
                       lane, left[lane], entered[lane] - carried_out[lane] - lost[lane] + carried_in[lane]));
    end

    note($sformatf("samples from %0.3f to %0.3f ns by lane and in total: %s, %s, %s, %s, %s%s", from_time, to_time,
                   lane_counts("entered", entered), lane_counts("left", left),
                   lane_counts("in flight at the start", carried_in), lane_counts("at the end", carried_out),
                   lane_counts("lost", lost), first_lost == "" ? "" : {", first lost", first_lost}));
    if (entered[0] + entered[1] + entered[2] + entered[3] == 0) fail("bench: no sample entered in the rate window");
  endfunction

  task automatic expect_errors(logic [31:0] expected, logic [31:0] mask, string what);
    expect_read(ADDR_ERRORS, expected, mask, what);
  endtask

  // With +port_checks the bound checkers must be present on every memory and gate, and have judged something
  function automatic void report_port_checks();
    string text = $sformatf("port checks: %0d buffer memories, %0d clock gates, reads", buffer_checkers, gate_checkers);
    for (int lane = 0; lane < 4; lane++) text = {text, $sformatf(" %0d", buffer_reads[lane])};
    text = {text, ", closed-gate cycles"};
    for (int e = 0; e < engine_count; e++) text = {text, $sformatf(" %0d", gate_checks[e])};
    note({text, $sformatf(", %0d failures", port_errors)});
    if (buffer_checkers != 4 || gate_checkers != engine_count)
      fail($sformatf("bench: %0d buffer and %0d gate checkers bound, expected 4 and %0d", buffer_checkers,
                     gate_checkers, engine_count));
    for (int lane = 0; lane < 4; lane++)
      if (buffer_reads[lane] == 0) fail($sformatf("bench: no read of buffer %0d was checked", lane));
    for (int e = 0; e < engine_count; e++)
      if (gate_checks[e] == 0) fail($sformatf("bench: the clock gate of engine %0d was never checked closed", e));
  endfunction

  // ------------------------------------------------------------------
  // Tests

  `include "spc_tb_tests.svh"

  // ------------------------------------------------------------------
  // Run control

  initial begin
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%f", core_period)) ;
    trace = $test$plusargs("trace");
    random_state = mix(longint'(seed) * 64'h2545f4914f6cdd1d + 64'd17);
    clear_latency();
    set_frame_length(40);
    note($sformatf("seed %0d, core period %0.4f ns", seed, core_period));

    run_test();

    drain_checker();
    release_trace();
    report_checks();
    if ($test$plusargs("port_checks")) report_port_checks();
    error_count += port_errors;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

  initial begin
    #(200000.0);
    fail("watchdog: the run did not finish within 200 us");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
