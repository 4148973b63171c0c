// Merge stage: joins contiguous host pages into runs and sends run descriptors in order.
module mtt_walker_merge
  import mtt_pkg::*;
#(
  parameter int unsigned WALK_CONTEXTS = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_next,

  // REQUEST RECORDS
  input  logic        record_push,
  input  logic [67:0] record_data,   // tag, va, end offset
  output logic        record_room,

  // HEAD SLOT
  input  logic        head_done,
  input  logic [39:0] head_page,
  input  logic [2:0]  head_status,
  input  logic        head_first,
  input  logic        head_last,
  output logic        retire,

  // RUN DESCRIPTORS
  output logic        run_valid,
  input  logic        run_ready,
  output logic [95:0] run_data,

  output logic        busy
);

  // A record lives from its first slot's allocation to the merge of that
  // page, about 20 cycles on a hit, so 24 records keep single-page requests at
  // the hit rate for every context count. Larger rings allow one record per
  // two slots for single-page requests under misses.
  localparam int unsigned RECORDS = (2 * WALK_CONTEXTS > 24) ? 2 * WALK_CONTEXTS : 24;

  logic        record_pending;
  logic [67:0] record;
  logic [7:0]  record_tag;
  logic [47:0] record_va;
  logic [11:0] record_end;

  mtt_walker_request_queue #(
    .DEPTH (RECORDS),
    .WIDTH (68)
  ) u_records (
    .clk       (clk),
    .reset     (reset),
    .push      (record_push),
    .push_data (record_data),
    .room      (record_room),
    .pop       (retire & head_first),
    .head_data (record),
    .nonempty  (record_pending)
  );

  assign {record_tag, record_va, record_end} = record;

  // PAGE STAGE
  // The head slot's host page becomes a byte range. The current request's
  // fields are kept here, so the record is popped at the request's first page.
  logic        page_valid;
  logic [51:0] page_start;
  logic [51:0] page_end;
  logic [12:0] page_length;
  logic [47:0] page_fault_addr;
  logic [7:0]  page_tag;
  logic [2:0]  page_status;
  logic        page_last;
  (* keep *) logic page_take;   // ECO tap

  logic [7:0]  current_tag;
  logic [11:0] current_end;
  logic [35:0] current_vpage;      // VA page of the request's latest page

  logic [7:0]  read_tag;
  logic [11:0] read_start_offset;
  logic [11:0] read_end_offset;
  logic [12:0] length_first;
  logic [12:0] length_single;
  logic [12:0] length_last;
  logic [12:0] read_length;
  logic [35:0] current_next_vpage;
  logic [47:0] read_fault_addr;
  logic [51:0] read_last_byte;

  assign read_tag = head_first ? record_tag : current_tag;
  assign read_start_offset = head_first ? record_va[11:0] : 12'd0;
  assign read_end_offset = head_first ? record_end : current_end;

  // Page lengths of a first, single, last and middle page are formed from the
  // request fields in parallel with the slot read, which then only selects.
  assign length_first = 13'h1000 - {1'b0, record_va[11:0]};
  assign length_single = {1'b0, record_end} + 13'd1 - {1'b0, record_va[11:0]};
  assign length_last = {1'b0, current_end} + 13'd1;

  always_comb begin
    case ({head_first, head_last})
      2'b10: read_length = length_first;
      2'b11: read_length = length_single;
      2'b01: read_length = length_last;
      default: read_length = 13'h1000;
    endcase
  end

  // The page count runs from the register alone. The record's page is loaded
  // without an increment, so the record read meets only the first-page select.
  assign current_next_vpage = current_vpage + 36'd1;
  assign read_fault_addr = head_first ? record_va : {current_next_vpage, 12'd0};

  // The page's end address is formed here so that the run-extend loop only
  // compares and selects registered values.
  assign read_last_byte = {head_page, head_last ? read_end_offset : 12'hFFF};

  assign retire = head_done & (~page_valid | page_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      page_valid <= 1'b0;
    end else if (!page_valid || page_take) begin
      page_valid <= head_done;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      page_start <= {head_page, read_start_offset};
      page_end <= read_last_byte + 52'd1;
      page_length <= read_length;
      page_fault_addr <= read_fault_addr;
      page_tag <= read_tag;
      page_status <= (head_status == STATUS_HOST_BUS) ? STATUS_BUS : head_status;
      page_last <= head_last;
      current_tag <= read_tag;
      current_end <= read_end_offset;
      current_vpage <= head_first ? record_va[47:12] : current_next_vpage;
    end
  end

  // RUN-EXTEND LOOP
  // The open run's end address is a register, so the loop is one equality
  // compare and a select. A last page that cannot extend the open run opens a
  // new run marked closing, which leaves in the next cycle while that cycle's
  // page opens the following run.
  logic        run_open;
  logic        run_closing;
  logic [51:0] run_start;
  logic [51:0] run_end;
  logic [31:0] run_length;
  logic [7:0]  run_tag;
  logic        dropping;      // pages after a fault, up to the request's last

  logic        out_room;
  logic        out_busy;
  logic        emit;
  logic [95:0] emit_data;
  logic        load_run;
  logic        extend_run;
  logic        open_next;
  logic        closing_next;
  logic        dropping_next;
  logic        contiguous;
  logic [31:0] extended_length;
  logic [95:0] open_run_descriptor;
  logic [95:0] closing_run_descriptor;

  assign contiguous = run_open & (page_start == run_end);
  assign extended_length = run_length + {19'd0, page_length};
  assign open_run_descriptor = {run_tag, 1'b0, STATUS_OK, run_length, run_start};
  assign closing_run_descriptor = {run_tag, 1'b1, STATUS_OK, run_length, run_start};

  always_comb begin
    emit = 1'b0;
    emit_data = open_run_descriptor;
    page_take = 1'b0;
    load_run = 1'b0;
    extend_run = 1'b0;
    open_next = run_open;
    closing_next = run_closing;
    dropping_next = dropping;
    if (run_closing) begin
      if (out_room) begin
        emit = 1'b1;
        emit_data = closing_run_descriptor;
        open_next = 1'b0;
        closing_next = 1'b0;
        if (page_valid && dropping) begin
          page_take = 1'b1;
          dropping_next = ~page_last;
        end else if (page_valid && page_status == STATUS_OK) begin
          page_take = 1'b1;
          load_run = 1'b1;
          open_next = 1'b1;
          closing_next = page_last;
        end
      end
    end else if (page_valid) begin
      if (dropping) begin
        page_take = 1'b1;
        dropping_next = ~page_last;
      end else if (page_status != STATUS_OK) begin
        // runs ahead of the fault first, then the fault descriptor
        if (out_room) begin
          emit = 1'b1;
          if (run_open) begin
            open_next = 1'b0;
          end else begin
            emit_data = {page_tag, 1'b1, page_status, 32'd0, 4'd0, page_fault_addr};
            page_take = 1'b1;
            dropping_next = ~page_last;
          end
        end
      end else if (contiguous) begin
        if (!page_last) begin
          page_take = 1'b1;
          extend_run = 1'b1;
        end else if (out_room) begin
          emit = 1'b1;
          emit_data = {run_tag, 1'b1, STATUS_OK, extended_length, run_start};
          page_take = 1'b1;
          open_next = 1'b0;
        end
      end else if (run_open) begin
        if (out_room) begin
          emit = 1'b1;
          page_take = 1'b1;
          load_run = 1'b1;
          closing_next = page_last;
        end
      end else if (!page_last) begin
        page_take = 1'b1;
        load_run = 1'b1;
        open_next = 1'b1;
      end else if (out_room) begin
        emit = 1'b1;
        emit_data = {page_tag, 1'b1, STATUS_OK, 19'd0, page_length, page_start};
        page_take = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      run_open <= 1'b0;
      run_closing <= 1'b0;
      dropping <= 1'b0;
    end else begin
      run_open <= open_next;
      run_closing <= closing_next;
      dropping <= dropping_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_run) begin
      run_start <= page_start;
      run_end <= page_end;
      run_length <= {19'd0, page_length};
      run_tag <= page_tag;
    end else if (extend_run) begin
      run_end <= page_end;
      run_length <= extended_length;
    end
  end

  // RUN OUTPUT
  mtt_walker_out_queue #(
    .WIDTH (96)
  ) u_run_out (
    .clk       (clk),
    .reset     (reset),
    .reset_next (reset_next),
    .push      (emit),
    .push_data (emit_data),
    .can_push  (out_room),
    .out_valid (run_valid),
    .out_ready (run_ready),
    .out_data  (run_data),
    .busy      (out_busy)
  );

  assign busy = record_pending | page_valid | run_open | out_busy;

endmodule
