// Bounded check of the completion queue's staging buffer and places
module completion_margin_check (
  input logic              clk,
  input logic              reset,
  input logic [23:0]       timebase,
  input logic [1:0]        event_valid,
  input logic [1:0][2:0]   event_kind,
  input logic [1:0][8:0]   event_slot,
  input logic [1:0][6:0]   event_tag,
  input logic [1:0]        release_error_valid,
  input logic [1:0][8:0]   release_error_slot,
  input logic [1:0][8:0]   release_error_source,
  input logic [1:0]        count_error_valid,
  input logic [1:0][8:0]   count_error_slot,
  input logic [3:0]        cpl_valid,
  input logic [3:0]        cpl_ready,
  input logic              abort_start,
  input logic [1:0]        release_start,
  input logic [1:0]        alloc_start,
  input logic [1:0][63:0]  bank_read_data,
  input logic              cq_ready
);

  logic             record_room;
  logic             record_room_pair;
  logic [3:0]       cpl_room;
  logic             error_room;
  logic             error_room_pair;
  logic             record_margin;
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [1:0][63:0] bank_write_data;
  logic             cq_valid;
  logic [63:0]      cq_data;
  logic [9:0]       level;
  logic [2:0]       release_error_events;
  logic [1:0]       completion_error_events;
  logic [1:0]       drop_events;
  logic [1:0]       late_events;
  logic [1:0]       done_events;
  logic [1:0]       release_valid;

  // The banks are left out and their read data is free, because no count or
  // flag of the queue depends on the contents of a record.
  completion_queue dut (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (1'b0),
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
    .abort_start             (abort_start),
    .release_start           (release_start),
    .release_valid           (release_valid),
    .alloc_start             (alloc_start),
    .cpl_room                (cpl_room),
    .error_room              (error_room),
    .error_room_pair         (error_room_pair),
    .record_margin           (record_margin),
    .bank_enable             (bank_enable),
    .bank_write              (bank_write),
    .bank_address            (bank_address),
    .bank_write_data         (bank_write_data),
    .bank_read_data          (bank_read_data),
    .cq_valid                (cq_valid),
    .cq_ready                (cq_ready),
    .cq_data                 (cq_data),
    .level                   (level),
    .release_error_events    (release_error_events),
    .completion_error_events (completion_error_events),
    .drop_events             (drop_events),
    .late_events             (late_events),
    .done_events             (done_events)
  );

  // reset in the first cycle only
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (reset == !started);
  end

  // Upstream latencies: a grant gives its event one cycle later, a release
  // its error two cycles later and an allocation its count error one cycle
  // later. Only the staging room flags gate the starts here, which allows
  // more than the block does, so a bound proved here holds in the block.
  logic [1:0] release_error_allowed;
  logic [1:0] count_error_allowed;
  logic       event_allowed;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= '0;
      release_error_allowed <= '0;
      count_error_allowed <= '0;
      event_allowed <= 1'b0;
    end else begin
      release_valid <= release_start;
      release_error_allowed <= release_valid;
      count_error_allowed <= alloc_start;
      event_allowed <= record_room;
    end
  end

  always_comb begin
    if (!reset) begin
      assume ((release_error_valid & ~release_error_allowed) == '0);
      assume ((count_error_valid & ~count_error_allowed) == '0);
      assume (event_valid == '0 || event_allowed);
      assume ((cpl_ready & ~cpl_room) == '0);
      assume (!abort_start || record_room);
      assume (!release_start[0] || record_room);
      assume (!release_start[1] || release_start[0]);
      assume (!alloc_start[0] || record_room);
      assume (!alloc_start[1] || (alloc_start[0] ? record_room_pair : record_room));
    end
  end

  // The banks take at least five records over the cycles in which work
  // already started still arrives, so the staging buffer never holds more
  // than 19 of its 24 entries. One entry more on either room limit breaks
  // this bound, while the buffer overflows only with the single limit seven
  // entries higher.
  localparam int STAGE_WORST = 19;

  logic [5:0] stage_after;

  assign stage_after = {1'b0, dut.stage_count} + {3'd0, dut.push_count} - {3'd0, dut.pop_count};

  always_ff @(posedge clk) begin
    if (started && !reset) begin
      assert (stage_after <= 6'(STAGE_WORST));
      cover (stage_after == 6'(STAGE_WORST));
    end
  end

endmodule
