// Colesberg-SPC receive spur canceller

module spc #(
    parameter int ENGINE_COUNT = 4,
    parameter int SCAN_CHAINS = 12
) (
    input  logic                   core_clk,
    input  logic                   core_rst_n,

    input  logic                   lane_clk0,
    input  logic                   lane_clk1,
    input  logic                   lane_clk2,
    input  logic                   lane_clk3,
    input  logic                   lane_rst_n0,
    input  logic                   lane_rst_n1,
    input  logic                   lane_rst_n2,
    input  logic                   lane_rst_n3,
    input  logic [31:0]            lane_data0,
    input  logic [31:0]            lane_data1,
    input  logic [31:0]            lane_data2,
    input  logic [31:0]            lane_data3,

    output logic                   smp_valid,
    output logic [1:0]             smp_tag,
    output logic [31:0]            smp_data,

    input  logic                   pclk,
    input  logic                   presetn,
    input  logic                   psel,
    input  logic                   penable,
    input  logic                   pwrite,
    input  logic [11:0]            paddr,
    input  logic [31:0]            pwdata,
    output logic [31:0]            prdata,
    output logic                   pready,
    output logic                   pslverr,

    input  logic                   scan_en,
    input  logic                   test_mode,
    input  logic [SCAN_CHAINS-1:0] scan_in,
    output logic [SCAN_CHAINS-1:0] scan_out
);

    // Group the lane ports
    logic [3:0]       lane_clk;
    logic [3:0]       lane_rst_n;
    logic [3:0][31:0] lane_data;

    assign lane_clk = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
    assign lane_rst_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};
    assign lane_data = {lane_data3, lane_data2, lane_data1, lane_data0};

    // Reset synchronizers
    logic core_reset;
    logic bus_reset;
    logic core_reset_bus;

    spc_reset_sync u_core_reset (
        .clk           (core_clk),
        .reset_n_async (core_rst_n),
        .test_mode     (test_mode),
        .reset         (core_reset)
    );

    spc_reset_sync u_bus_reset (
        .clk           (pclk),
        .reset_n_async (presetn),
        .test_mode     (test_mode),
        .reset         (bus_reset)
    );

    // Let the bus side see the core reset, so accesses during it end with an error
    spc_reset_sync u_core_reset_bus (
        .clk           (pclk),
        .reset_n_async (core_rst_n),
        .test_mode     (test_mode),
        .reset         (core_reset_bus)
    );

    // Register outputs
    logic [3:0]  lane_enable;
    logic [1:0]  ref_lane;
    logic [11:0] frame_length;
    logic [6:0]  release_delay;
    logic        restart;

    // Scheduler outputs
    logic        group_announce;
    logic        slot_active;
    logic [1:0]  slot_path;
    logic        unused_slot_first;
    logic        sample_valid;
    logic [1:0]  sample_path;
    logic        sample_slot;
    logic [31:0] sample_data;
    logic [3:0]  locked;
    logic [3:0]  admitted;
    logic [1:0]  active_ref;
    logic        running;
    logic [3:0]  deskew_error;
    logic [3:0]  overflow;
    logic [3:0]  parity_error;
    logic [3:0]  lock_lost;
    logic [3:0]  timeout;

    // Lanes and buffers
    logic [3:0]       lane_reset;
    logic [3:0]       read_reset;
    logic [3:0]       write_enable;
    logic [3:0][45:0] write_data;
    logic [3:0]       write_full;
    logic [3:0]       lane_locked;
    logic [3:0]       lane_overflow;
    logic [3:0]       read_enable;
    logic [3:0]       read_advance;
    logic [3:0]       flush;
    logic [3:0][45:0] read_data;
    logic [3:0][5:0]  read_pointer;
    logic [3:0][5:0]  write_pointer;
    logic [3:0][5:0]  unused_occupancy;
    logic [3:0]       visible;
    logic [3:0]       arrival;
    logic [3:0][4:0]  arrival_address;
    logic [3:0]       locked_core;
    logic [3:0]       overflow_core;
    logic [3:0]       timed_out;

    for (genvar n = 0; n < 4; n++) begin : gen_lane
        spc_reset_sync u_lane_reset (
            .clk           (lane_clk[n]),
            .reset_n_async (lane_rst_n[n] & core_rst_n),
            .test_mode     (test_mode),
            .reset         (lane_reset[n])
        );

        spc_reset_sync u_read_reset (
            .clk           (core_clk),
            .reset_n_async (lane_rst_n[n] & core_rst_n),
            .test_mode     (test_mode),
            .reset         (read_reset[n])
        );

        spc_lane_receiver u_receiver (
            .lane_clk     (lane_clk[n]),
            .reset        (lane_reset[n]),
            .lane_data    (lane_data[n]),
            .lane_enable  (lane_enable[n]),
            .frame_length (frame_length),
            .buffer_full  (write_full[n]),
            .write_enable (write_enable[n]),
            .write_data   (write_data[n]),
            .locked       (lane_locked[n]),
            .overflow     (lane_overflow[n])
        );

        spc_elastic_buffer u_buffer (
            .lane_clk        (lane_clk[n]),
            .write_reset     (lane_reset[n]),
            .write_enable    (write_enable[n]),
            .write_data      (write_data[n]),
            .lane_locked     (lane_locked[n]),
            .lane_overflow   (lane_overflow[n]),
            .write_full      (write_full[n]),
            .core_clk        (core_clk),
            .read_reset      (read_reset[n]),
            .lane_enable     (lane_enable[n]),
            .read_enable     (read_enable[n]),
            .read_advance    (read_advance[n]),
            .flush           (flush[n]),
            .read_data       (read_data[n]),
            .read_pointer    (read_pointer[n]),
            .write_pointer   (write_pointer[n]),
            .occupancy       (unused_occupancy[n]),
            .visible         (visible[n]),
            .arrival         (arrival[n]),
            .arrival_address (arrival_address[n]),
            .locked          (locked_core[n]),
            .overflow        (overflow_core[n]),
            .timed_out       (timed_out[n])
        );
    end

    // Deskew and slot scheduler
    spc_scheduler u_scheduler (
        .core_clk             (core_clk),
        .reset                (core_reset),
        .lane_enable          (lane_enable),
        .ref_lane             (ref_lane),
        .frame_length         (frame_length),
        .release_delay        (release_delay),
        .restart              (restart),
        .lane_locked          (locked_core),
        .lane_visible         (visible),
        .lane_arrival         (arrival),
        .lane_arrival_address (arrival_address),
        .lane_read_pointer    (read_pointer),
        .lane_write_pointer   (write_pointer),
        .lane_read_data       (read_data),
        .lane_overflow        (overflow_core),
        .lane_timed_out       (timed_out),
        .read_enable          (read_enable),
        .read_advance         (read_advance),
        .flush                (flush),
        .group_announce       (group_announce),
        .slot_active          (slot_active),
        .slot_path            (slot_path),
        .slot_first           (unused_slot_first),
        .sample_valid         (sample_valid),
        .sample_path          (sample_path),
        .sample_slot          (sample_slot),
        .sample_data          (sample_data),
        .locked               (locked),
        .admitted             (admitted),
        .active_ref           (active_ref),
        .running              (running),
        .deskew_error         (deskew_error),
        .overflow             (overflow),
        .parity_error         (parity_error),
        .lock_lost            (lock_lost),
        .timeout              (timeout)
    );

    // Mode control
    logic [ENGINE_COUNT-1:0]       engine_enable;
    logic [ENGINE_COUNT-1:0][39:0] engine_frequency;
    logic [ENGINE_COUNT-1:0][4:0]  engine_kp;
    logic [ENGINE_COUNT-1:0][4:0]  engine_ki;
    logic [ENGINE_COUNT-1:0][3:0]  engine_mu;
    logic                          mode_switch;
    logic                          clear_active;
    logic                          clear_write;
    logic [6:0]                    clear_address;
    logic                          load_request;
    logic [4:0]                    load_mode;
    logic                          table_request;
    logic                          table_write;
    logic [7:0]                    table_address;
    logic [63:0]                   table_write_data;
    logic [63:0]                   table_read_data;
    logic                          table_done;

    spc_mode_table #(.ENGINE_COUNT(ENGINE_COUNT)) u_mode_table (
        .clk              (core_clk),
        .reset            (core_reset),
        .group_announce   (group_announce),
        .load_request     (load_request),
        .load_mode        (load_mode),
        .table_request    (table_request),
        .table_write      (table_write),
        .table_address    (table_address),
        .table_write_data (table_write_data),
        .table_read_data  (table_read_data),
        .table_done       (table_done),
        .engine_enable    (engine_enable),
        .engine_frequency (engine_frequency),
        .engine_kp        (engine_kp),
        .engine_ki        (engine_ki),
        .engine_mu        (engine_mu),
        .mode_switch      (mode_switch),
        .clear_active     (clear_active),
        .clear_write      (clear_write),
        .clear_address    (clear_address)
    );

    // Register file
    spc_registers #(.ENGINE_COUNT(ENGINE_COUNT)) u_registers (
        .pclk             (pclk),
        .bus_reset        (bus_reset),
        .core_reset_bus   (core_reset_bus),
        .psel             (psel),
        .penable          (penable),
        .pwrite           (pwrite),
        .paddr            (paddr),
        .pwdata           (pwdata),
        .prdata           (prdata),
        .pready           (pready),
        .pslverr          (pslverr),
        .clk              (core_clk),
        .reset            (core_reset),
        .locked           (locked),
        .admitted         (admitted),
        .active_ref       (active_ref),
        .running          (running),
        .deskew_error     (deskew_error),
        .overflow         (overflow),
        .parity_error     (parity_error),
        .lock_lost        (lock_lost),
        .timeout          (timeout),
        .group_announce   (group_announce),
        .lane_enable      (lane_enable),
        .ref_lane         (ref_lane),
        .frame_length     (frame_length),
        .release_delay    (release_delay),
        .restart          (restart),
        .engine_enable    (engine_enable),
        .mode_switch      (mode_switch),
        .clear_active     (clear_active),
        .load_request     (load_request),
        .load_mode        (load_mode),
        .table_request    (table_request),
        .table_write      (table_write),
        .table_address    (table_address),
        .table_write_data (table_write_data),
        .table_read_data  (table_read_data),
        .table_done       (table_done)
    );

    // Canceller engines
    logic [ENGINE_COUNT-1:0][17:0] prediction_i;
    logic [ENGINE_COUNT-1:0][17:0] prediction_q;
    logic [15:0]                   residual_i;
    logic [15:0]                   residual_q;

    for (genvar e = 0; e < ENGINE_COUNT; e++) begin : gen_engine
        spc_engine #(.INDEX(e)) u_engine (
            .core_clk         (core_clk),
            .core_reset       (core_reset),
            .scan_en          (scan_en),
            .engine_enable    (engine_enable[e]),
            .engine_frequency (engine_frequency[e]),
            .engine_kp        (engine_kp[e]),
            .engine_ki        (engine_ki[e]),
            .engine_mu        (engine_mu[e]),
            .mode_switch      (mode_switch),
            .clear_active     (clear_active),
            .clear_write      (clear_write),
            .clear_address    (clear_address),
            .group_announce   (group_announce),
            .slot_active      (slot_active),
            .slot_path        (slot_path),
            .sample_valid     (sample_valid),
            .sample_path      (sample_path),
            .sample_slot      (sample_slot),
            .residual_i       (residual_i),
            .residual_q       (residual_q),
            .prediction_i     (prediction_i[e]),
            .prediction_q     (prediction_q[e])
        );
    end

    // Summing stage
    spc_summing #(.ENGINE_COUNT(ENGINE_COUNT)) u_summing (
        .clk           (core_clk),
        .reset         (core_reset),
        .sample_valid  (sample_valid),
        .sample_path   (sample_path),
        .sample_data   (sample_data),
        .prediction_i  (prediction_i),
        .prediction_q  (prediction_q),
        .engine_enable (engine_enable),
        .smp_valid     (smp_valid),
        .smp_tag       (smp_tag),
        .smp_data      (smp_data),
        .residual_i    (residual_i),
        .residual_q    (residual_q)
    );

    // Tie off the scan chains until the layout stitches them
    logic [SCAN_CHAINS-1:0] unused_scan_in;

    assign unused_scan_in = scan_in;
    assign scan_out = '0;

endmodule
