// NR slot job sequencer with dependency scoreboard
//
// Descriptors from the L1 control processor are held in eight rings, given
// slots, counted down by their predecessors' completions and issued earliest
// deadline first to four engine ports. Completions and deadline aborts release
// successors and are reported through the completion queue.
module narthex_seq #(
  parameter int READY_DEPTH = 8,
  parameter int NODE_ID     = 1
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // completion queue
  output logic         cq_valid,
  input  logic         cq_ready,
  output logic [63:0]  cq_data,

  // register ring
  input  logic         cfg_in_valid,
  input  logic [31:0]  cfg_in_data,
  output logic         cfg_out_valid,
  output logic [31:0]  cfg_out_data,

  // timebase
  input  logic [23:0]  time_gray,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // engine ports
  output logic         eng_fft_valid,
  input  logic         eng_fft_ready,
  output logic [127:0] eng_fft_context,
  output logic         eng_chest_valid,
  input  logic         eng_chest_ready,
  output logic [127:0] eng_chest_context,
  output logic         eng_mimo_valid,
  input  logic         eng_mimo_ready,
  output logic [127:0] eng_mimo_context,
  output logic         eng_ldpc_valid,
  input  logic         eng_ldpc_ready,
  output logic [127:0] eng_ldpc_context,

  // engine completions
  input  logic         cpl_fft_valid,
  output logic         cpl_fft_ready,
  input  logic [15:0]  cpl_fft_data,
  input  logic         cpl_chest_valid,
  output logic         cpl_chest_ready,
  input  logic [15:0]  cpl_chest_data,
  input  logic         cpl_mimo_valid,
  output logic         cpl_mimo_ready,
  input  logic [15:0]  cpl_mimo_data,
  input  logic         cpl_ldpc_valid,
  output logic         cpl_ldpc_ready,
  input  logic [15:0]  cpl_ldpc_data,

  // LLR feedthrough
  input  logic         llr_in_valid,
  input  logic [255:0] llr_in_data,
  output logic         llr_out_valid,
  output logic [255:0] llr_out_data
);

  // Scan chains are stitched after placement; the RTL ties the outputs low.
  assign scan_out = '0;

  // resets
  logic core_reset;
  logic ring_reset;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  // timebase
  logic [23:0] timebase;

  timebase_sync u_timebase (
    .clk       (core_clk),
    .time_gray (time_gray),
    .timebase  (timebase)
  );

  // LLR feedthrough
  llr_feedthrough u_llr (
    .clk       (core_clk),
    .in_valid  (llr_in_valid),
    .in_data   (llr_in_data),
    .out_valid (llr_out_valid),
    .out_data  (llr_out_data)
  );

  // engine ports by class
  logic [3:0]        eng_valid;
  logic [3:0]        eng_ready;
  logic [3:0][127:0] eng_context;
  logic [3:0]        cpl_valid;
  logic [3:0]        cpl_ready;
  logic [3:0]        cpl_room;
  logic [3:0][15:0]  cpl_data;

  assign eng_fft_valid = eng_valid[0];
  assign eng_chest_valid = eng_valid[1];
  assign eng_mimo_valid = eng_valid[2];
  assign eng_ldpc_valid = eng_valid[3];
  assign eng_ready = {eng_ldpc_ready, eng_mimo_ready, eng_chest_ready, eng_fft_ready};
  assign eng_fft_context = eng_context[0];
  assign eng_chest_context = eng_context[1];
  assign eng_mimo_context = eng_context[2];
  assign eng_ldpc_context = eng_context[3];
  assign cpl_valid = {cpl_ldpc_valid, cpl_mimo_valid, cpl_chest_valid, cpl_fft_valid};
  assign cpl_data = {cpl_ldpc_data, cpl_mimo_data, cpl_chest_data, cpl_fft_data};
  assign cpl_fft_ready = cpl_ready[0];
  assign cpl_chest_ready = cpl_ready[1];
  assign cpl_mimo_ready = cpl_ready[2];
  assign cpl_ldpc_ready = cpl_ready[3];

  // configuration
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [15:0] request_data;
  logic        acknowledge;
  logic [1:0]  response_status;
  logic [15:0] response_data;
  logic [3:0]  issue_enable;
  logic        abort_enable;

  logic [2:0]      release_error_events;
  logic [1:0]      completion_error_events;
  logic [1:0]      drop_events;
  logic [1:0]      late_events;
  logic [1:0]      done_events;
  logic [2:0]      issue_events;
  logic [9:0]      cq_level;
  logic [15:0]     monitor_held;
  logic [7:0][8:0] ring_level;
  logic [3:0][4:0] window_level;

  cfg_ring_node #(
    .NODE_ID (NODE_ID)
  ) u_ring_node (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .scan_en         (scan_en),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_data     (cfg_in_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_data    (cfg_out_data),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_status (response_status),
    .response_data   (response_data),
    .core_reset      (core_reset)
  );

  cfg_regs #(
    .READY_DEPTH (READY_DEPTH)
  ) u_regs (
    .clk                     (core_clk),
    .reset                   (core_reset),
    .request                 (request),
    .request_write           (request_write),
    .request_address         (request_address),
    .request_data            (request_data),
    .acknowledge             (acknowledge),
    .response_status         (response_status),
    .response_data           (response_data),
    .issue_enable            (issue_enable),
    .abort_enable            (abort_enable),
    .release_error_events    (release_error_events),
    .completion_error_events (completion_error_events),
    .drop_events             (drop_events),
    .late_events             (late_events),
    .done_events             (done_events),
    .issue_events            (issue_events),
    .cq_level                (cq_level),
    .monitors_busy           (monitor_held),
    .ring_level              (ring_level),
    .window_level            (window_level)
  );

  // descriptor ingress and rings
  logic [7:0][8:0]   write_pointer;
  logic [7:0][8:0]   read_pointer;
  logic              ring_write_valid;
  logic [2:0]        ring_write_ring;
  logic [7:0]        ring_write_address;
  logic [127:0]      ring_write_data;
  logic [7:0]        ring_enable;
  logic [7:0]        ring_write;
  logic [7:0][7:0]   ring_address;
  logic [127:0]      ring_data;
  logic [7:0][127:0] ring_read_data;

  desc_ingress u_ingress (
    .clk                (core_clk),
    .reset              (core_reset),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .read_pointer       (read_pointer),
    .write_pointer      (write_pointer),
    .ring_level         (ring_level),
    .ring_write_valid   (ring_write_valid),
    .ring_write_ring    (ring_write_ring),
    .ring_write_address (ring_write_address),
    .ring_write_data    (ring_write_data)
  );

  for (genvar r = 0; r < 8; r++) begin : g_ring
    sram_ring u_ring (
      .clk        (core_clk),
      .enable     (ring_enable[r]),
      .write      (ring_write[r]),
      .address    (ring_address[r]),
      .write_data (ring_data),
      .read_data  (ring_read_data[r])
    );
  end

  // allocation lanes
  logic [511:0]     slot_free;
  logic             record_room;
  logic             record_room_pair;
  logic             error_room;
  logic             error_room_pair;
  logic [3:0]       low_room;
  logic [3:0]       high_room;
  logic [1:0]       list_room;
  logic [1:0]       list_room_pair;
  logic [1:0]       alloc_valid;
  logic [1:0][8:0]  alloc_slot;
  logic [1:0][2:0]  alloc_pred_count;
  logic [1:0][23:0] alloc_deadline;
  logic [1:0][43:0] alloc_high;
  logic [1:0]       list_write_valid;
  logic [1:0][56:0] list_write_word;

  ring_manager u_ring_manager (
    .clk                (core_clk),
    .reset              (core_reset),
    .ring_write_valid   (ring_write_valid),
    .ring_write_ring    (ring_write_ring),
    .ring_write_address (ring_write_address),
    .ring_write_data    (ring_write_data),
    .write_pointer      (write_pointer),
    .read_pointer       (read_pointer),
    .ring_enable        (ring_enable),
    .ring_write         (ring_write),
    .ring_address       (ring_address),
    .ring_data          (ring_data),
    .ring_read_data     (ring_read_data),
    .slot_free          (slot_free),
    .record_room        (record_room),
    .record_room_pair   (record_room_pair),
    .error_room         (error_room),
    .error_room_pair    (error_room_pair),
    .low_room           (low_room),
    .high_room          (high_room),
    .list_room          (list_room),
    .list_room_pair     (list_room_pair),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .alloc_pred_count   (alloc_pred_count),
    .alloc_deadline     (alloc_deadline),
    .alloc_high         (alloc_high),
    .list_write_valid   (list_write_valid),
    .list_write_word    (list_write_word)
  );

  // scoreboard
  logic [1:0]      release_start;
  logic [1:0]      release_valid;
  logic [1:0][8:0] release_slot;
  logic [1:0][8:0] release_source;
  logic [1:0]      free_valid;
  logic [1:0][8:0] free_slot;
  logic [1:0]      ready_valid;
  logic [1:0][8:0] ready_slot;
  logic [1:0]       alloc_ready_valid;
  logic [1:0][8:0]  alloc_ready_slot;
  logic [1:0][23:0] alloc_ready_deadline;
  logic [1:0]       release_error_valid;
  logic [1:0][8:0]  release_error_slot;
  logic [1:0][8:0]  release_error_source;
  logic [1:0]       count_error_valid;
  logic [1:0][8:0]  count_error_slot;

  scoreboard u_scoreboard (
    .clk                  (core_clk),
    .reset                (core_reset),
    .alloc_valid          (alloc_valid),
    .alloc_slot           (alloc_slot),
    .alloc_pred_count     (alloc_pred_count),
    .alloc_deadline       (alloc_deadline),
    .release_valid        (release_valid),
    .release_slot         (release_slot),
    .release_source       (release_source),
    .free_valid           (free_valid),
    .free_slot            (free_slot),
    .slot_free            (slot_free),
    .ready_valid          (ready_valid),
    .ready_slot           (ready_slot),
    .alloc_ready_valid    (alloc_ready_valid),
    .alloc_ready_slot     (alloc_ready_slot),
    .alloc_ready_deadline (alloc_ready_deadline),
    .release_error_valid  (release_error_valid),
    .release_error_slot   (release_error_slot),
    .release_error_source (release_error_source),
    .count_error_valid    (count_error_valid),
    .count_error_slot     (count_error_slot)
  );

  // monitors
  logic [3:0]       monitor_want;
  logic [3:0]       offer_valid;
  logic [3:0][6:0]  offer_tag;
  logic [3:0]       issue_fire;
  logic [3:0][8:0]  issue_slot;
  logic [3:0][23:0] issue_deadline;
  logic [3:0]       successor_valid;
  logic [3:0][3:0]  successor_monitor;
  logic [3:0]       successor_flag;
  logic [15:0]      monitor_free;
  logic             record_margin;
  logic [1:0]       monitor_abort_valid;
  logic [1:0][3:0]  monitor_index;
  logic [15:0]      monitor_aborted;
  logic [15:0]      monitor_expired;
  logic [15:0][2:0] monitor_generation;
  logic [15:0][8:0] monitor_slot;
  logic [15:0]      monitor_successors;
  logic             abort_candidate_valid;
  logic [3:0]       abort_candidate;

  deadline_monitors u_monitors (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .timebase              (timebase),
    .abort_enable          (abort_enable),
    .want                  (monitor_want),
    .offer_valid           (offer_valid),
    .offer_tag             (offer_tag),
    .take                  (issue_fire),
    .take_slot             (issue_slot),
    .take_deadline         (issue_deadline),
    .successor_valid       (successor_valid),
    .successor_monitor     (successor_monitor),
    .successor_flag        (successor_flag),
    .free                  (monitor_free),
    .abort_valid           (monitor_abort_valid),
    .update_index          (monitor_index),
    .held                  (monitor_held),
    .aborted               (monitor_aborted),
    .expired               (monitor_expired),
    .generation            (monitor_generation),
    .slot                  (monitor_slot),
    .successors            (monitor_successors),
    .abort_candidate_valid (abort_candidate_valid),
    .abort_candidate       (abort_candidate)
  );

  // completions, aborts and successor lists
  logic [1:0]       list_enable;
  logic [1:0]       list_write;
  logic [1:0][7:0]  list_address;
  logic [1:0][63:0] list_write_data;
  logic [1:0][63:0] list_read_data;
  logic [1:0]       event_valid;
  logic [1:0][2:0]  event_kind;
  logic [1:0][8:0]  event_slot;
  logic [1:0][6:0]  event_tag;

  release_engine u_release (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .cpl_valid             (cpl_valid),
    .cpl_data              (cpl_data),
    .cpl_ready             (cpl_ready),
    .cpl_room              (cpl_room),
    .monitor_held          (monitor_held),
    .monitor_aborted       (monitor_aborted),
    .monitor_expired       (monitor_expired),
    .monitor_generation    (monitor_generation),
    .monitor_slot          (monitor_slot),
    .monitor_successors    (monitor_successors),
    .abort_candidate_valid (abort_candidate_valid),
    .abort_candidate       (abort_candidate),
    .abort_enable          (abort_enable),
    .monitor_free          (monitor_free),
    .monitor_abort_valid   (monitor_abort_valid),
    .monitor_index         (monitor_index),
    .list_write_valid      (list_write_valid),
    .list_write_slot       (alloc_slot),
    .list_write_word       (list_write_word),
    .list_write_room       (list_room),
    .list_write_room_pair  (list_room_pair),
    .list_enable           (list_enable),
    .list_write            (list_write),
    .list_address          (list_address),
    .list_write_data       (list_write_data),
    .list_read_data        (list_read_data),
    .record_room           (record_room),
    .record_margin         (record_margin),
    .error_room            (error_room),
    .event_valid           (event_valid),
    .event_kind            (event_kind),
    .event_slot            (event_slot),
    .event_tag             (event_tag),
    .free_valid            (free_valid),
    .free_slot             (free_slot),
    .release_start         (release_start),
    .release_valid         (release_valid),
    .release_slot          (release_slot),
    .release_source        (release_source)
  );

  for (genvar b = 0; b < 2; b++) begin : g_list
    sram_list u_list (
      .clk        (core_clk),
      .enable     (list_enable[b]),
      .write      (list_write[b]),
      .address    (list_address[b]),
      .write_data (list_write_data[b]),
      .read_data  (list_read_data[b])
    );
  end

  // ready windows, context halves and engine ports, each class fed by the
  // allocation lane of its rings
  logic [3:0] port_room;
  logic [3:0] window_nonempty;

  for (genvar c = 0; c < 4; c++) begin : g_class
    localparam int LANE = c / 2;

    logic        low_enable;
    logic        low_write;
    logic [6:0]  low_address;
    logic [63:0] low_write_data;
    logic [63:0] low_read_data;
    logic        high_enable;
    logic        high_write;
    logic [6:0]  high_address;
    logic [63:0] high_write_data;
    logic [63:0] high_read_data;
    logic [6:0]  pick_slot;
    logic        allowed;
    logic        context_write;

    assign context_write = alloc_valid[LANE] && alloc_slot[LANE][8:7] == 2'(c);
    assign monitor_want[c] = issue_enable[c] && port_room[c] && window_nonempty[c];
    assign allowed = issue_enable[c] && port_room[c] && offer_valid[c];
    assign issue_slot[c] = {2'(c), pick_slot};

    ready_window #(
      .READY_DEPTH (READY_DEPTH),
      .CLASS       (2'(c))
    ) u_window (
      .clk                    (core_clk),
      .reset                  (core_reset),
      .scan_en                (scan_en),
      .ready_valid            (ready_valid),
      .ready_slot             (ready_slot),
      .alloc_ready_valid      (alloc_ready_valid[LANE]),
      .alloc_ready_slot       (alloc_ready_slot[LANE]),
      .alloc_ready_deadline   (alloc_ready_deadline[LANE]),
      .context_write_valid    (context_write),
      .context_write_slot     (alloc_slot[LANE][6:0]),
      .context_write_deadline (alloc_deadline[LANE]),
      .context_write_room     (low_room[c]),
      .sram_enable            (low_enable),
      .sram_write             (low_write),
      .sram_address           (low_address),
      .sram_write_data        (low_write_data),
      .sram_read_data         (low_read_data),
      .issue_allowed          (allowed),
      .issue_fire             (issue_fire[c]),
      .issue_slot             (pick_slot),
      .issue_deadline         (issue_deadline[c]),
      .nonempty               (window_nonempty[c]),
      .level                  (window_level[c])
    );

    sram_context u_context_low (
      .clk        (core_clk),
      .enable     (low_enable),
      .write      (low_write),
      .address    (low_address),
      .write_data (low_write_data),
      .read_data  (low_read_data)
    );

    issue_port #(
      .CLASS (2'(c))
    ) u_port (
      .clk                 (core_clk),
      .reset               (core_reset),
      .scan_en             (scan_en),
      .fire                (issue_fire[c]),
      .fire_slot           (pick_slot),
      .fire_deadline       (issue_deadline[c]),
      .fire_tag            (offer_tag[c]),
      .timebase            (timebase),
      .room                (port_room[c]),
      .context_write_valid (context_write),
      .context_write_slot  (alloc_slot[LANE][6:0]),
      .context_write_data  (alloc_high[LANE]),
      .context_write_room  (high_room[c]),
      .sram_enable         (high_enable),
      .sram_write          (high_write),
      .sram_address        (high_address),
      .sram_write_data     (high_write_data),
      .sram_read_data      (high_read_data),
      .successor_valid     (successor_valid[c]),
      .successor_monitor   (successor_monitor[c]),
      .successor_flag      (successor_flag[c]),
      .eng_valid           (eng_valid[c]),
      .eng_ready           (eng_ready[c]),
      .eng_context         (eng_context[c])
    );

    sram_context u_context_high (
      .clk        (core_clk),
      .enable     (high_enable),
      .write      (high_write),
      .address    (high_address),
      .write_data (high_write_data),
      .read_data  (high_read_data)
    );
  end

  always_comb begin
    issue_events = 3'd0;
    for (int c = 0; c < 4; c++) begin
      issue_events = issue_events + {2'd0, issue_fire[c]};
    end
  end

  // completion queue
  logic [1:0]       queue_enable;
  logic [1:0]       queue_write;
  logic [1:0][7:0]  queue_address;
  logic [1:0][63:0] queue_write_data;
  logic [1:0][63:0] queue_read_data;

  completion_queue u_queue (
    .clk                     (core_clk),
    .reset                   (core_reset),
    .scan_en                 (scan_en),
    .timebase                (timebase),
    .event_valid             (event_valid),
    .event_kind              (event_kind),
    .event_slot              (event_slot),
    .event_tag               (event_tag),
    .release_error_valid     (release_error_valid),
    .release_error_slot      (release_error_slot),
    .release_error_source    (release_error_source),
    .count_error_valid       (count_error_valid),
    .count_error_slot        (count_error_slot),
    .record_room             (record_room),
    .record_room_pair        (record_room_pair),
    .cpl_valid               (cpl_valid),
    .cpl_ready               (cpl_ready),
    .abort_start             (|monitor_abort_valid),
    .release_start           (release_start),
    .release_valid           (release_valid),
    .alloc_start             (alloc_valid),
    .cpl_room                (cpl_room),
    .error_room              (error_room),
    .error_room_pair         (error_room_pair),
    .record_margin           (record_margin),
    .bank_enable             (queue_enable),
    .bank_write              (queue_write),
    .bank_address            (queue_address),
    .bank_write_data         (queue_write_data),
    .bank_read_data          (queue_read_data),
    .cq_valid                (cq_valid),
    .cq_ready                (cq_ready),
    .cq_data                 (cq_data),
    .level                   (cq_level),
    .release_error_events    (release_error_events),
    .completion_error_events (completion_error_events),
    .drop_events             (drop_events),
    .late_events             (late_events),
    .done_events             (done_events)
  );

  for (genvar b = 0; b < 2; b++) begin : g_queue
    sram_list u_queue_bank (
      .clk        (core_clk),
      .enable     (queue_enable[b]),
      .write      (queue_write[b]),
      .address    (queue_address[b]),
      .write_data (queue_write_data[b]),
      .read_data  (queue_read_data[b])
    );
  end

endmodule
