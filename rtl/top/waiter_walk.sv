module waiter_walk #(
  parameter int WRITE_PLACES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // join records from the channel, registered at the partition boundary
  input  logic join_valid,
  input  logic [adj_pkg::NODE_BITS-1:0] join_node,
  input  logic [adj_pkg::SLOT_BITS-1:0] join_first,
  input  logic [adj_pkg::RUN_BITS-1:0] join_length,
  input  logic [adj_pkg::NODE_BITS-1:0] join_next,
  input  logic join_next_valid,

  // fills from the channel, with the slot that staging_ctrl gave the data
  input  logic fill_valid,
  input  logic fill_failed,
  input  logic [adj_pkg::SLOT_BITS-1:0] fill_first,
  input  logic [adj_pkg::RUN_BITS-1:0] fill_length,
  input  logic [adj_pkg::NODE_BITS-1:0] fill_head,
  input  logic fill_head_valid,
  input  logic [adj_pkg::STAGING_BITS-1:0] fill_slot,

  // returns to the channel
  output logic free_valid,
  output logic [adj_pkg::NODE_BITS-1:0] free_node,
  output logic free_place,

  // waiter list macro
  output logic list_ce,
  output logic list_we,
  output logic [7:0] list_addr,
  output logic [31:0] list_wdata,
  input  logic [31:0] list_rdata,

  // order-buffer entries, and places of the order buffer's queue returned
  output logic write_valid,
  output logic [adj_pkg::SLOT_BITS-1:0] write_slot,
  output logic [adj_pkg::STAGING_BITS-1:0] write_staging,
  output logic write_failed,
  output logic write_newest,
  input  logic write_credit
);

  localparam int SLOT_BITS = adj_pkg::SLOT_BITS;
  localparam int NODE_BITS = adj_pkg::NODE_BITS;
  localparam int STAGING_BITS = adj_pkg::STAGING_BITS;

  // The head register holds one item, and the places hold the rest. Their
  // count is rounded up to an even number, so that the two items of one cycle
  // always land on one even and one odd place.
  localparam int PLACES = (adj_pkg::QUEUE_PLACES - 1) + ((adj_pkg::QUEUE_PLACES - 1) % 2);
  localparam int INDEX_BITS = (PLACES > 128) ? 8 : ((PLACES > 64) ? 7 : 6);
  localparam int ITEM_BITS = 40;

  // item fields, shared by join records and fills
  localparam int FIRST_LSB = 0;
  localparam int SECOND_LSB = 10;
  localparam int NODE_LSB = 20;
  localparam int JOIN_NEXT_LSB = 28;
  localparam int JOIN_NEXT_VALID_BIT = 36;
  localparam int FILL_HEAD_VALID_BIT = 28;
  localparam int FILL_SLOT_LSB = 29;
  localparam int FILL_FAILED_BIT = 38;
  localparam int FILL_BIT = 39;

  // record in the waiter list
  localparam int RECORD_BITS = 29;

  // count of free places in the order buffer's queue
  localparam int PLACE_COUNT_BITS = $clog2(WRITE_PLACES) + 1;

  logic [ITEM_BITS-1:0] join_item;
  logic [ITEM_BITS-1:0] fill_item;
  logic [ITEM_BITS-1:0] first_item;
  logic [ITEM_BITS-1:0] even_item;
  logic [ITEM_BITS-1:0] odd_item;
  logic [SLOT_BITS-1:0] fill_newest;
  logic [1:0] push_count;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] next_index;
  logic [PLACES-1:0] read_select;
  logic [INDEX_BITS:0] count;
  logic [PLACES-1:0] place_enable;
  logic [ITEM_BITS-1:0] place [PLACES];

  logic [ITEM_BITS-1:0] oldest;
  logic head_load;
  logic head_valid;
  logic [ITEM_BITS-1:0] head;
  logic [RECORD_BITS-1:0] head_record;
  logic [SLOT_BITS-1:0] head_first;
  logic [SLOT_BITS-1:0] head_first_next;
  logic [SLOT_BITS-1:0] head_newest;
  logic open_run;

  logic [PLACE_COUNT_BITS-1:0] write_places;
  logic write_load;
  logic slot_free;
  logic pop;
  logic pop_join;
  logic pop_fill;

  logic walking;
  logic [SLOT_BITS-1:0] walk_newest;
  logic [SLOT_BITS-1:0] run_slot;
  logic [SLOT_BITS-1:0] run_end;
  logic run_active;
  logic take_run;
  logic take_record;
  logic take_newest;

  logic list_read;
  logic list_read_q;
  logic [NODE_BITS-1:0] list_node_q;
  logic record_valid;
  logic [RECORD_BITS-1:0] record;
  logic [SLOT_BITS-1:0] record_first;
  logic [SLOT_BITS-1:0] record_length;
  logic [NODE_BITS-1:0] record_next;
  logic record_next_valid;

  // items
  assign fill_newest = fill_first + fill_length;

  always_comb begin
    join_item = '0;
    join_item[FIRST_LSB +: SLOT_BITS] = join_first;
    join_item[SECOND_LSB +: SLOT_BITS] = join_length;
    join_item[NODE_LSB +: NODE_BITS] = join_node;
    join_item[JOIN_NEXT_LSB +: NODE_BITS] = join_next;
    join_item[JOIN_NEXT_VALID_BIT] = join_next_valid;

    fill_item = '0;
    fill_item[FIRST_LSB +: SLOT_BITS] = fill_first;
    fill_item[SECOND_LSB +: SLOT_BITS] = fill_newest;
    fill_item[NODE_LSB +: NODE_BITS] = fill_head;
    fill_item[FILL_HEAD_VALID_BIT] = fill_head_valid;
    fill_item[FILL_SLOT_LSB +: STAGING_BITS] = fill_slot;
    fill_item[FILL_FAILED_BIT] = fill_failed;
    fill_item[FILL_BIT] = 1'b1;
  end

  // push, the join first
  assign push_count = 2'(join_valid) + 2'(fill_valid);
  assign first_item = join_valid ? join_item : fill_item;
  assign next_index = (write_index == INDEX_BITS'(PLACES - 1)) ? '0 : write_index + 1'b1;
  assign even_item = write_index[0] ? fill_item : first_item;
  assign odd_item = write_index[0] ? first_item : fill_item;

  always_comb begin
    for (int index = 0; index < PLACES; index++) begin
      place_enable[index] = ((push_count != 2'd0) & (write_index == INDEX_BITS'(index)))
                          | ((push_count == 2'd2) & (next_index == INDEX_BITS'(index)));
    end
  end

  // one clock gate per place
  for (genvar index = 0; index < PLACES; index++) begin : gen_place
    logic place_clk;
    logic [ITEM_BITS-1:0] item_q;

    clock_gate u_cg_place (
      .clk(clk),
      .enable(place_enable[index]),
      .scan_en(scan_en),
      .gclk(place_clk)
    );

    always_ff @(posedge place_clk) begin
      item_q <= (index % 2 == 0) ? even_item : odd_item;
    end

    assign place[index] = item_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_select <= PLACES'(1);
      count <= '0;
    end else begin
      if (push_count == 2'd1) begin
        write_index <= next_index;
      end else if (push_count == 2'd2) begin
        write_index <= (next_index == INDEX_BITS'(PLACES - 1)) ? '0 : next_index + 1'b1;
      end
      if (head_load) begin
        read_select <= {read_select[PLACES-2:0], read_select[PLACES-1]};
      end
      count <= count + (INDEX_BITS + 1)'(push_count) - (INDEX_BITS + 1)'(head_load);
    end
  end

  // The oldest item waits in a register of its own, so that the walk starts
  // from flops and not from the read across every place. The read pointer is
  // one-hot, to keep a decoder off that read.
  always_comb begin
    oldest = '0;
    for (int index = 0; index < PLACES; index++) begin
      oldest = oldest | (place[index] & {ITEM_BITS{read_select[index]}});
    end
  end

  assign head_load = (count != '0) & (!head_valid | pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (!head_valid | pop) begin
      head_valid <= count != '0;
    end
  end

  // copy of the head's record for the macro, so that it can sit beside it
  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= oldest;
      head_record <= {oldest[JOIN_NEXT_VALID_BIT], oldest[JOIN_NEXT_LSB +: NODE_BITS],
                      oldest[SECOND_LSB +: SLOT_BITS], oldest[FIRST_LSB +: SLOT_BITS]};
    end
  end

  assign head_first = head[FIRST_LSB +: SLOT_BITS];
  assign head_first_next = head_first + 1'b1;
  assign head_newest = head[SECOND_LSB +: SLOT_BITS];
  assign open_run = head_first != head_newest;

  // An entry takes a place of this walker's queue in the order buffer, and
  // write_credit returns it.
  assign slot_free = write_places != '0;
  assign pop = !walking & slot_free & head_valid;
  assign pop_join = pop & !head[FILL_BIT];
  assign pop_fill = pop & head[FILL_BIT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_place <= 1'b0;
    end else begin
      free_place <= pop;
    end
  end

  // walk order: the open run without its newest packet, the closed runs from
  // the head node, then the newest packet
  assign run_active = run_slot != run_end;
  assign take_run = walking & slot_free & run_active;
  assign take_record = walking & slot_free & !run_active & record_valid;
  assign take_newest = walking & slot_free & !run_active & !record_valid & !list_read_q;

  assign record_first = record[0 +: SLOT_BITS];
  assign record_length = record[10 +: SLOT_BITS];
  assign record_next = record[20 +: NODE_BITS];
  assign record_next_valid = record[28];

  assign write_load = (pop_fill & (open_run | !head[FILL_HEAD_VALID_BIT])) | take_run | take_record | take_newest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      write_valid <= 1'b0;
      write_places <= PLACE_COUNT_BITS'(WRITE_PLACES);
    end else begin
      if (pop_fill) begin
        walking <= open_run | head[FILL_HEAD_VALID_BIT];
      end else if (take_newest) begin
        walking <= 1'b0;
      end
      write_valid <= write_load;
      write_places <= write_places - PLACE_COUNT_BITS'(write_load) + PLACE_COUNT_BITS'(write_credit);
    end
  end

  always_ff @(posedge clk) begin
    if (pop_fill) begin
      walk_newest <= head_newest;
      write_staging <= head[FILL_SLOT_LSB +: STAGING_BITS];
      write_failed <= head[FILL_FAILED_BIT];
      write_slot <= open_run ? head_first : head_newest;
      write_newest <= !open_run & !head[FILL_HEAD_VALID_BIT];
      run_slot <= head_first_next;
      run_end <= open_run ? head_newest : head_first_next;
    end else if (take_run) begin
      write_slot <= run_slot;
      write_newest <= 1'b0;
      run_slot <= run_slot + 1'b1;
    end else if (take_record) begin
      write_slot <= record_first;
      write_newest <= 1'b0;
      run_slot <= record_first + 1'b1;
      run_end <= record_first + record_length + 1'b1;
    end else if (take_newest) begin
      write_slot <= walk_newest;
      write_newest <= 1'b1;
    end
  end

  // waiter list: join records written, closed runs read one per record
  assign list_read = (pop_fill & head[FILL_HEAD_VALID_BIT]) | (take_record & record_next_valid);

  always_comb begin
    list_ce = pop_join | list_read;
    list_we = pop_join;
    list_addr = pop ? head[NODE_LSB +: NODE_BITS] : record_next;
    list_wdata = 32'(head_record);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_read_q <= 1'b0;
      record_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      list_read_q <= list_read;
      if (list_read_q) begin
        record_valid <= 1'b1;
      end else if (take_record) begin
        record_valid <= 1'b0;
      end
      free_valid <= list_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (list_read) begin
      list_node_q <= list_addr;
    end
    if (list_read_q) begin
      record <= list_rdata[RECORD_BITS-1:0];
      free_node <= list_node_q;
    end
  end

  // checks
  queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    count + (INDEX_BITS + 1)'(push_count) <= (INDEX_BITS + 1)'(PLACES) + (INDEX_BITS + 1)'(head_load));
  one_read_at_a_time: assert property (@(posedge clk) disable iff (!rst_n)
    list_read |-> !list_read_q & !record_valid | take_record);
  read_one_place: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot(read_select));
  places_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    write_places <= PLACE_COUNT_BITS'(WRITE_PLACES));

endmodule
