module ctu_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         configured,
  input  logic         fenced,
  input  logic         closing,

  input  logic         req_valid,
  input  logic [130:0] req_hdr,
  output logic         req_ready,
  input  logic         cpl_valid,
  input  logic [127:0] cpl_hdr,
  output logic         cpl_ready,

  input  logic [8:0]   completion_count,
  output logic [8:0]   issue_settled,

  output logic         posted_write_valid,
  output logic [127:0] posted_write_data,
  output logic [8:0]   posted_write_snapshot,
  input  logic         posted_write_done,
  input  logic [6:0]   posted_write_pointer,
  input  logic [6:0]   posted_grant_pointer,
  input  logic         posted_release,
  input  logic         posted_nonempty,
  input  logic [8:0]   posted_oldest_snapshot,

  output logic         completion_valid,
  output logic [127:0] completion_hdr,
  input  logic         completion_pop,

  output logic         ordered_valid,
  output logic [127:0] ordered_hdr,
  output logic         ordered_bid,
  output logic         ordered_error,
  input  logic         ordered_pop,

  output logic         uio_valid,
  output logic [127:0] uio_hdr,
  output logic         uio_write,
  output logic [7:0]   uio_seq,
  output logic         uio_error,
  input  logic         uio_pop
);

  // stream buffers; the request stream also stops while one more UIO write would leave its windows, and both stop
  // while a fence closes
  logic         request_enable;
  logic         request_pop;
  logic         request_valid;
  logic [130:0] request_head;

  ctu_stream_buffer #(
    .WIDTH (131)
  ) u_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (request_enable),
    .in_valid  (req_valid),
    .in_data   (req_hdr),
    .in_ready  (req_ready),
    .out_valid (request_valid),
    .out_data  (request_head),
    .out_pop   (request_pop)
  );

  ctu_stream_buffer #(
    .WIDTH (128)
  ) u_completion (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (configured && !closing),
    .in_valid  (cpl_valid),
    .in_data   (cpl_hdr),
    .in_ready  (cpl_ready),
    .out_valid (completion_valid),
    .out_data  (completion_hdr),
    .out_pop   (completion_pop)
  );

  // classify the request at the head
  logic [2:0] head_class;
  logic       head_posted;
  logic       head_uio_read;
  logic       head_uio_write;
  logic       head_ordered;

  assign head_class = request_head[130:128];
  assign head_posted = head_class == 3'd0;
  assign head_uio_read = head_class == 3'd2;
  assign head_uio_write = head_class == 3'd3;
  assign head_ordered = !head_posted && !head_uio_read && !head_uio_write;

  // UIO-write windows, checked where the write is accepted on reqP; the ready is a register, so it closes as soon as
  // the next UIO write could break a window, whatever the class of the next header
  logic [8:0] accepted_count;
  logic [8:0] outstanding_gap;
  logic [8:0] snapshot_gap;
  logic       window_kept;
  logic       window_taken;
  logic       uio_write_accepted;

  assign uio_write_accepted = req_valid && req_ready && req_hdr[130:128] == 3'd3;
  assign outstanding_gap = accepted_count - completion_count;
  assign snapshot_gap = accepted_count - posted_oldest_snapshot;
  assign window_kept = outstanding_gap < 9'd256 && !(posted_nonempty && snapshot_gap >= 9'd255);
  assign window_taken = outstanding_gap < 9'd255 && !(posted_nonempty && snapshot_gap >= 9'd254);
  assign request_enable = configured && !closing && (uio_write_accepted ? window_taken : window_kept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_count <= 9'd0;
    end else if (uio_write_accepted) begin
      accepted_count <= accepted_count + 9'd1;
    end
  end

  // sequence numbers and snapshots count the UIO writes dispatched so far, which in stream order are the ones accepted
  logic [8:0] issue_count;

  // dispatch to the posted queue and the class FIFOs
  logic posted_drop;
  logic ordered_push;
  logic uio_push;
  logic ordered_full;
  logic uio_full;

  assign posted_write_valid = request_valid && head_posted && !fenced;
  assign posted_write_data = request_head[127:0];
  assign posted_write_snapshot = issue_count;
  assign posted_drop = request_valid && head_posted && fenced;
  assign ordered_push = request_valid && head_ordered && !ordered_full;
  assign uio_push = request_valid && (head_uio_read || head_uio_write) && !uio_full;
  assign request_pop = posted_write_done || posted_drop || ordered_push || uio_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_count <= 9'd0;
    end else if (uio_push && head_uio_write) begin
      issue_count <= issue_count + 9'd1;
    end
  end

  // ordered FIFO, with its flags in head and tail registers that move like the entries
  logic       ordered_head_load;
  logic       ordered_tail_load;
  logic [6:0] ordered_head_pointer;
  logic [6:0] ordered_tail_pointer;
  logic       ordered_head_passed;
  logic       ordered_tail_passed;
  logic       ordered_head_error;
  logic       ordered_tail_error;
  logic       push_passed;
  logic [6:0] grant_pointer_plus;
  logic       head_passed_now;
  logic       tail_passed_now;

  ctu_pair_fifo #(
    .WIDTH (128)
  ) u_ordered (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (ordered_push),
    .push_data  (request_head[127:0]),
    .pop        (ordered_pop),
    .out_valid  (ordered_valid),
    .out_data   (ordered_hdr),
    .tail_valid (ordered_full)
  );

  // an ordered entry bids once every posted write accepted before it has been granted
  assign ordered_head_load = ordered_pop || !ordered_valid;
  assign ordered_tail_load = ordered_push && ordered_valid && !ordered_pop;
  // a grant of the last earlier posted write in this cycle counts at once, so the read can take the next free slot
  assign grant_pointer_plus = posted_grant_pointer + 7'd1;
  assign push_passed = fenced || posted_grant_pointer == posted_write_pointer || (posted_release && grant_pointer_plus == posted_write_pointer);
  assign head_passed_now = fenced || posted_grant_pointer == ordered_head_pointer || (posted_release && grant_pointer_plus == ordered_head_pointer);
  assign tail_passed_now = fenced || posted_grant_pointer == ordered_tail_pointer || (posted_release && grant_pointer_plus == ordered_tail_pointer);

  always_ff @(posedge clk) begin
    if (ordered_head_load) begin
      ordered_head_pointer <= ordered_full ? ordered_tail_pointer : posted_write_pointer;
    end
    if (ordered_tail_load) begin
      ordered_tail_pointer <= posted_write_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ordered_head_passed <= 1'b0;
      ordered_tail_passed <= 1'b0;
      ordered_head_error <= 1'b0;
      ordered_tail_error <= 1'b0;
    end else begin
      if (ordered_head_load) begin
        ordered_head_passed <= ordered_full ? ordered_tail_passed || tail_passed_now : push_passed;
        ordered_head_error <= ordered_full ? ordered_tail_error : fenced;
      end else begin
        ordered_head_passed <= ordered_head_passed || head_passed_now;
      end
      if (ordered_tail_load) begin
        ordered_tail_passed <= push_passed;
        ordered_tail_error <= fenced;
      end else begin
        ordered_tail_passed <= ordered_tail_passed || tail_passed_now;
      end
    end
  end

  assign ordered_bid = ordered_head_passed && !ordered_head_error && !fenced;
  assign ordered_error = ordered_head_error || fenced;

  // UIO FIFO
  logic uio_head_load;
  logic uio_tail_load;
  logic uio_head_error;
  logic uio_tail_error;
  logic uio_tail_write;

  ctu_pair_fifo #(
    .WIDTH (137)
  ) u_uio (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (uio_push),
    .push_data  ({head_uio_write, issue_count[7:0], request_head[127:0]}),
    .pop        (uio_pop),
    .out_valid  (uio_valid),
    .out_data   ({uio_write, uio_seq, uio_hdr}),
    .tail_valid (uio_full)
  );

  assign uio_head_load = uio_pop || !uio_valid;
  assign uio_tail_load = uio_push && uio_valid && !uio_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uio_head_error <= 1'b0;
      uio_tail_error <= 1'b0;
      uio_tail_write <= 1'b0;
    end else begin
      if (uio_head_load) begin
        uio_head_error <= uio_full ? uio_tail_error : fenced;
      end
      if (uio_tail_load) begin
        uio_tail_error <= fenced;
        uio_tail_write <= head_uio_write;
      end
    end
  end

  assign uio_error = uio_head_error || fenced;

  // UIO writes still queued here have sequence numbers but no tag yet
  assign issue_settled = issue_count - 9'(uio_valid && uio_write) - 9'(uio_full && uio_tail_write);

endmodule
