// The intake of one input module keeps an occupancy counter per port, OM and class in its SRAM.
// Notices wait in a two-entry buffer per port, and every cycle one event (a pending grant decrement or an
// arrival) enters a three-edge read-modify-write of that SRAM, with a bypass for the word written on its
// read edge. Arrivals go first in phases 14, 15 and 0 and decrements in the other phases. The write edge also updates the nonempty and plural bitmaps, which give the dispatcher its
// view of waiting cells and the class select its choice. A register-bus counter read only takes a cycle
// that no event needs, or the count written by an event of its word, so it never delays a notice.
module notice_intake #(
  parameter int IM = 0,
  parameter int CLASSES = clos_pkg::CLASSES
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        accept,
  input  logic [7:0]  notice_valid,
  input  logic [23:0] notice_om,
  input  logic [15:0] notice_class,
  output logic        sweep_done,
  output logic [63:0] v_raw,
  input  logic [7:0]  match_valid,
  input  logic [23:0] match_om,
  input  logic        class_load,
  input  logic        arrival_first,
  output logic [15:0] match_class,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [14:0] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [15:0] reg_rdata
);
  localparam int COUNT_BITS = clos_pkg::COUNT_BITS;
  localparam int CLASS_BITS = (CLASSES > 2) ? 2 : 1;
  localparam int ENTRY_BITS = 3 + CLASS_BITS;
  localparam int WORD_BITS = CLASSES * COUNT_BITS;

  // First set bit, one-hot
  function automatic logic [7:0] first_set(input logic [7:0] request);
    logic [7:0] pick;
    pick = '0;
    for (int k = 7; k >= 0; k--) begin
      if (request[k])
        pick = 8'b1 << k;
    end
    return pick;
  endfunction

  // First set bit at or after start, one-hot
  function automatic logic [7:0] first_from(input logic [7:0] request, input logic [2:0] start);
    logic [7:0] upper;
    upper = request & (8'hff << start);
    if (upper != '0)
      return first_set(upper);
    return first_set(request);
  endfunction

  function automatic logic [1:0] lowest_class(input logic [CLASSES-1:0] candidates);
    logic [1:0] pick;
    pick = 2'd0;
    for (int c = CLASSES - 1; c >= 0; c--) begin
      if (candidates[c])
        pick = 2'(c);
    end
    return pick;
  endfunction

  // Count step of +1 or -1 without a carry chain. Bit b toggles when bits b-1..0 of z are all one,
  // z being the count for +1 and its complement for -1. All of z set means the count is at its limit
  // (16383 up, 0 down) and it is left alone. Returns {at limit, new count}.
  function automatic logic [COUNT_BITS:0] count_step(input logic [COUNT_BITS-1:0] count,
                                                     input logic down);
    logic [COUNT_BITS-1:0] prefix;
    logic [COUNT_BITS-1:0] toggle;
    logic limit;
    prefix = count ^ {COUNT_BITS{down}};
    for (int span = 1; span < COUNT_BITS; span = span * 2) begin
      for (int b = COUNT_BITS - 1; b >= span; b--)
        prefix[b] = prefix[b] & prefix[b - span];
    end
    toggle = {prefix[COUNT_BITS-2:0], 1'b1};
    limit = prefix[COUNT_BITS-1];
    return {limit, count ^ (toggle & {COUNT_BITS{~limit}})};
  endfunction

  // Register bus input stage
  // The bus comes across the die from the ring node, so it is registered here before the decode.
  logic        bus_req;
  logic        bus_write;
  logic [14:0] bus_addr;
  logic        bus_clock;

  always_ff @(posedge clk) begin
    if (rst)
      bus_req <= 1'b0;
    else
      bus_req <= reg_req;
  end

  clock_gate u_bus_gate (
    .clk        (clk),
    .enable     (reg_req),
    .test_enable(scan_en),
    .gclk       (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    bus_write <= reg_write;
    bus_addr <= reg_addr;
  end

  // Register bus decode
  logic drop_access;
  logic saturation_access;
  logic occupancy_access;
  logic class_access;
  logic missing_class_access;

  assign drop_access = bus_req & (bus_addr == 15'(16 + IM));
  assign saturation_access = bus_req & (bus_addr == 15'(24 + IM));
  assign occupancy_access = bus_req & (bus_addr[14:8] == {4'b1000, 3'(IM)});
  assign class_access = int'(bus_addr[1:0]) < CLASSES;
  assign missing_class_access = occupancy_access & ~class_access;

  // Event selection signals
  logic       pick_read;
  logic       pick_decrement;
  logic       pick_arrival;
  logic [7:0] decrement_pick;
  logic [7:0] arrival_pick;
  logic [7:0] arrival_pop;

  // Notice buffers
  logic [7:0]            buffer_nonempty;
  logic [7:0]            drop;
  logic [ENTRY_BITS-1:0] buffer_head [8];

  for (genvar h = 0; h < 8; h++) begin : g_buffer
    logic [ENTRY_BITS-1:0] entry [2];
    logic [1:0]            count;
    logic                  write_pointer;
    logic                  read_pointer;
    logic                  offered;
    logic                  class_ok;
    logic                  full;
    logic                  write;
    logic                  entry_clk;

    assign offered = accept & notice_valid[h];
    assign class_ok = int'(notice_class[2*h +: 2]) < CLASSES;
    assign full = (count == 2'd2) & ~arrival_pop[h];
    assign write = offered & class_ok & ~full;
    assign drop[h] = offered & ~(class_ok & ~full);

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (write),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_pointer)
        entry[1] <= {notice_om[3*h +: 3], notice_class[2*h +: CLASS_BITS]};
      else
        entry[0] <= {notice_om[3*h +: 3], notice_class[2*h +: CLASS_BITS]};
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= '0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
      end else begin
        count <= count + {1'b0, write} - {1'b0, arrival_pop[h]};
        write_pointer <= write_pointer ^ write;
        read_pointer <= read_pointer ^ arrival_pop[h];
      end
    end

    assign buffer_nonempty[h] = count != 2'd0;
    assign buffer_head[h] = read_pointer ? entry[1] : entry[0];
  end

  // Pending decrements, one per port
  logic [7:0] pending_valid;
  logic [7:0] pending_issued;
  logic [2:0] pending_om [8];

  // Waiting register-bus read
  logic       read_waiting;
  logic [5:0] read_address;
  logic [1:0] read_class;

  // Clear sweep
  logic [5:0] sweep_address;

  // Event selection
  logic [7:0] decrement_request;
  logic [2:0] arrival_pointer;

  assign decrement_request = pending_valid & ~pending_issued;
  assign decrement_pick = first_set(decrement_request);
  assign arrival_pick = first_from(buffer_nonempty, arrival_pointer);

  // A counter read takes only a cycle in which no event waits.
  // Arrivals go ahead of the decrements in phases 14, 15 and 0, so a notice sampled in phases 6 to 8 still sets
  // its bitmap before the V load ending phase 8. The decrements then take at most phases 1 to 8 and are written
  // by the edge ending phase 10, three cycles before the next class select.
  logic arrival_wins;

  assign arrival_wins = arrival_first & (buffer_nonempty != '0);
  assign pick_decrement = sweep_done & (decrement_request != '0) & ~arrival_wins;
  assign pick_arrival = sweep_done & (buffer_nonempty != '0) & ((decrement_request == '0) | arrival_first);
  assign pick_read = sweep_done & read_waiting & (decrement_request == '0) & (buffer_nonempty == '0);
  assign arrival_pop = arrival_pick & {8{pick_arrival}};

  logic [2:0]            decrement_port;
  logic [2:0]            arrival_port;
  logic [ENTRY_BITS-1:0] arrival_entry;
  logic [2:0]            decrement_om;
  logic [1:0]            decrement_class;

  assign decrement_port = clos_pkg::onehot_index(decrement_pick);
  assign arrival_port = clos_pkg::onehot_index(arrival_pick);
  assign arrival_entry = buffer_head[arrival_port];
  assign decrement_om = pending_om[decrement_port];
  assign decrement_class = match_class[2*decrement_port +: 2];

  always_ff @(posedge clk) begin
    if (rst)
      arrival_pointer <= '0;
    else if (pick_arrival)
      arrival_pointer <= arrival_port + 3'd1;
  end

  // Stage 1, selected event and read address
  logic       s1_valid;
  logic       s1_read;
  logic       s1_decrement;
  logic [5:0] s1_address;
  logic [1:0] s1_class;

  always_ff @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= pick_read | pick_decrement | pick_arrival;
  end

  always_ff @(posedge clk) begin
    s1_read <= pick_read;
    s1_decrement <= pick_decrement;
    if (pick_read) begin
      s1_address <= read_address;
      s1_class <= read_class;
    end else if (pick_decrement) begin
      s1_address <= {decrement_port, decrement_om};
      s1_class <= decrement_class;
    end else begin
      s1_address <= {arrival_port, arrival_entry[ENTRY_BITS-1 -: 3]};
      s1_class <= 2'(arrival_entry[CLASS_BITS-1:0]);
    end
  end

  // Stage 2, modify. The bypass hit and the field select are decoded here, a cycle early, to keep
  // them off the path from the SRAM output.
  logic               s2_write;
  logic               s2_read;
  logic               s2_decrement;
  logic               s2_hit;
  logic [5:0]         s2_address;
  logic [CLASSES-1:0] s2_field;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_write <= 1'b0;
      s2_read <= 1'b0;
      s2_decrement <= 1'b0;
    end else begin
      s2_write <= s1_valid & ~s1_read;
      s2_read <= s1_valid & s1_read;
      s2_decrement <= s1_valid & s1_decrement;
    end
  end

  always_ff @(posedge clk) begin
    s2_hit <= s2_write & (s2_address == s1_address);
    s2_address <= s1_address;
    for (int c = 0; c < CLASSES; c++)
      s2_field[c] <= int'(s1_class) == c;
  end

  // Bypass
  logic [63:0]          ram_read_data;
  logic [WORD_BITS-1:0] last_written;
  logic [WORD_BITS-1:0] word;

  assign word = s2_hit ? last_written : ram_read_data[WORD_BITS-1:0];

  // Field select and count step
  logic [COUNT_BITS-1:0] field;
  logic [COUNT_BITS:0]   step;
  logic [WORD_BITS-1:0]  new_word;
  logic                  saturated;

  always_comb begin
    field = '0;
    for (int c = 0; c < CLASSES; c++)
      field = field | (word[c*COUNT_BITS +: COUNT_BITS] & {COUNT_BITS{s2_field[c]}});
  end

  assign step = count_step(field, s2_decrement);
  assign saturated = step[COUNT_BITS];

  for (genvar c = 0; c < CLASSES; c++) begin : g_field
    assign new_word[c*COUNT_BITS +: COUNT_BITS] =
        s2_field[c] ? step[COUNT_BITS-1:0] : word[c*COUNT_BITS +: COUNT_BITS];
  end

  // Bitmap bits of the written word. The changed field takes them from its old count, which keeps
  // the step out of this path. After +1 the count is nonempty, and plural if the old count was at
  // least one. After -1 it is nonempty if the old count was at least two, and plural if at least three.
  logic [CLASSES-1:0] nonempty_next;
  logic [CLASSES-1:0] plural_next;

  for (genvar c = 0; c < CLASSES; c++) begin : g_field_bits
    logic [COUNT_BITS-1:0] old_count;
    logic                  at_least_one;
    logic                  at_least_two;
    logic                  at_least_three;

    assign old_count = word[c*COUNT_BITS +: COUNT_BITS];
    assign at_least_one = old_count != '0;
    assign at_least_two = old_count[COUNT_BITS-1:1] != '0;
    assign at_least_three = (old_count[COUNT_BITS-1:2] != '0) | (&old_count[1:0]);

    assign nonempty_next[c] = ~rst & (s2_field[c] ? (~s2_decrement | at_least_two) : at_least_one);
    assign plural_next[c] = ~rst & (s2_field[c] ? (s2_decrement ? at_least_three : at_least_one)
                                                : at_least_two);
  end

  // Counter SRAM write port, shared with the clear sweep
  logic        ram_write_enable;
  logic [5:0]  ram_write_address;
  logic [63:0] ram_write_data;

  assign ram_write_enable = s2_write | ~sweep_done;
  assign ram_write_address = sweep_done ? s2_address : sweep_address;
  assign ram_write_data = {{(64 - WORD_BITS){1'b0}}, new_word & {WORD_BITS{sweep_done}}};

  counter_ram u_ram (
    .clk          (clk),
    .read_enable  (s1_valid),
    .read_address (s1_address),
    .write_enable (ram_write_enable),
    .write_address(ram_write_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // Last written word for the bypass
  logic last_written_clk;

  clock_gate u_last_written_gate (
    .clk        (clk),
    .enable     (s2_write),
    .test_enable(scan_en),
    .gclk       (last_written_clk)
  );

  always_ff @(posedge last_written_clk) begin
    last_written <= new_word;
  end

  // Clear sweep after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_address <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_address <= sweep_address + 6'd1;
      sweep_done <= &sweep_address;
    end
  end

  // Nonempty and plural bitmaps, index 8h + j
  logic [63:0]        word_write;
  logic [CLASSES-1:0] nonempty [64];
  logic [CLASSES-1:0] plural [64];

  for (genvar w = 0; w < 64; w++) begin : g_word_write
    assign word_write[w] = s2_write & (s2_address == 6'(w));
  end

  // One clock gate per word, even at four bits (two classes), because it saves a hold mux per bit
  for (genvar w = 0; w < 64; w++) begin : g_bitmap
    logic               bitmap_clk;
    logic [CLASSES-1:0] nonempty_bits;
    logic [CLASSES-1:0] plural_bits;

    clock_gate u_bitmap_gate (
      .clk        (clk),
      .enable     (rst | word_write[w]),
      .test_enable(scan_en),
      .gclk       (bitmap_clk)
    );

    always_ff @(posedge bitmap_clk) begin
      nonempty_bits <= nonempty_next;
      plural_bits <= plural_next;
    end

    assign nonempty[w] = nonempty_bits;
    assign plural[w] = plural_bits;
  end

  // Effective bitmap. A counter that its pending decrement will empty is masked at once.
  logic [CLASSES-1:0] effective [64];

  for (genvar h = 0; h < 8; h++) begin : g_effective_port
    for (genvar j = 0; j < 8; j++) begin : g_effective_om
      for (genvar c = 0; c < CLASSES; c++) begin : g_effective_class
        logic pending_here;

        assign pending_here = pending_valid[h] & (pending_om[h] == 3'(j))
                            & (int'(match_class[2*h +: 2]) == c);
        assign effective[8*h + j][c] = nonempty[8*h + j][c] & ~(pending_here & ~plural[8*h + j][c]);
      end

      assign v_raw[8*h + j] = effective[8*h + j] != '0;
    end
  end

  // Class select, lowest effectively nonempty class of the matched OM
  logic [15:0] class_next;

  for (genvar h = 0; h < 8; h++) begin : g_class_select
    logic [CLASSES-1:0] candidates;

    assign candidates = effective[8*h + int'(match_om[3*h +: 3])];

    assign class_next[2*h +: 2] = match_valid[h] ? lowest_class(candidates) : 2'd0;
  end

  // Matched OM and class, loaded in phase 13
  logic match_clk;

  clock_gate u_match_gate (
    .clk        (clk),
    .enable     (class_load),
    .test_enable(scan_en),
    .gclk       (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_class <= class_next;
    for (int h = 0; h < 8; h++)
      pending_om[h] <= match_om[3*h +: 3];
  end

  // Pending decrement state. A new match takes over every port, because the decrements of the last
  // one have all been written by phase 13.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
      pending_issued <= '0;
    end else if (class_load) begin
      pending_valid <= match_valid;
      pending_issued <= '0;
    end else begin
      for (int h = 0; h < 8; h++) begin
        if (s2_decrement & (int'(s2_address[5:3]) == h))
          pending_valid[h] <= 1'b0;
        if (pick_decrement & decrement_pick[h])
          pending_issued[h] <= 1'b1;
      end
    end
  end

  // Waiting counter read
  logic read_clk;

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (occupancy_access & class_access),
    .test_enable(scan_en),
    .gclk       (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_address <= bus_addr[7:2];
    read_class <= bus_addr[1:0];
  end

  // A waiting read also ends when an event of its word leaves stage 2, and answers with the count that
  // the event wrote. Under a full notice load no cycle may be free, so a read that finds neither within
  // READ_WAIT cycles ends with the error flag instead of taking an event's cycle.
  localparam int READ_WAIT = 32;

  logic       read_snoop;
  logic       read_timeout;
  logic [$clog2(READ_WAIT)-1:0] read_age;
  logic       snoop_answer;
  logic       timeout_answer;
  logic       missing_answer;

  assign read_snoop = read_waiting & ~pick_read & s2_write & (s2_address == read_address);
  assign read_timeout = read_waiting & ~pick_read & ~read_snoop & (read_age == $bits(read_age)'(READ_WAIT - 1));

  always_ff @(posedge clk) begin
    if (rst)
      read_waiting <= 1'b0;
    else if (occupancy_access & class_access)
      read_waiting <= 1'b1;
    else if (pick_read | read_snoop | read_timeout)
      read_waiting <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst | ~read_waiting | ~sweep_done)
      read_age <= '0;
    else
      read_age <= read_age + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snoop_answer <= 1'b0;
      timeout_answer <= 1'b0;
      missing_answer <= 1'b0;
    end else begin
      snoop_answer <= read_snoop;
      timeout_answer <= read_timeout;
      missing_answer <= missing_class_access;
    end
  end

  // Count of the read's class in the word that the snooped event wrote
  logic [COUNT_BITS-1:0] snoop_count;

  always_comb begin
    snoop_count = '0;
    for (int c = 0; c < CLASSES; c++) begin
      if (int'(read_class) == c)
        snoop_count = last_written[c*COUNT_BITS +: COUNT_BITS];
    end
  end

  // Event pulses, counted a cycle later
  logic [7:0] drop_events;
  logic       saturation_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_events <= '0;
      saturation_event <= 1'b0;
    end else begin
      drop_events <= drop;
      saturation_event <= s2_write & saturated;
    end
  end

  // Drop and saturation counters
  logic [3:0]  drop_total;
  logic [16:0] drop_sum;
  logic [15:0] drop_count;
  logic [15:0] saturation_count;
  logic        drop_clk;
  logic        saturation_clk;
  logic        drop_clear;
  logic        saturation_clear;

  assign drop_clear = rst | (drop_access & bus_write);
  assign saturation_clear = rst | (saturation_access & bus_write);

  always_comb begin
    drop_total = '0;
    for (int h = 0; h < 8; h++)
      drop_total = drop_total + 4'(drop_events[h]);
  end

  assign drop_sum = {1'b0, drop_count} + {13'd0, drop_total};

  clock_gate u_drop_gate (
    .clk        (clk),
    .enable     (drop_clear | (drop_events != '0)),
    .test_enable(scan_en),
    .gclk       (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (drop_clear)
      drop_count <= '0;
    else if (drop_sum[16])
      drop_count <= 16'hffff;
    else
      drop_count <= drop_sum[15:0];
  end

  clock_gate u_saturation_gate (
    .clk        (clk),
    .enable     (saturation_clear | saturation_event),
    .test_enable(scan_en),
    .gclk       (saturation_clk)
  );

  always_ff @(posedge saturation_clk) begin
    if (saturation_clear)
      saturation_count <= '0;
    else if (saturation_count != 16'hffff)
      saturation_count <= saturation_count + 16'd1;
  end

  // Register bus response. An occupancy read answers as its READ event leaves stage 2, a cycle after
  // its snoop, or at its time-out. A read of a class that the block does not have answers 0 at once.
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= drop_access | saturation_access | s2_read | snoop_answer | timeout_answer | missing_answer;
      reg_error <= timeout_answer;
      reg_rdata <= (drop_count & {16{drop_access}})
                 | (saturation_count & {16{saturation_access}})
                 | (16'(field) & {16{s2_read}})
                 | (16'(snoop_count) & {16{snoop_answer}});
    end
  end
endmodule
