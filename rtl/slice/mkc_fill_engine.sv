// ----------------------------------------------------------------------------
// mkc_fill_engine.sv
// Fill queue and descriptor and page-entry installs
// ----------------------------------------------------------------------------

module mkc_fill_engine
  import mkc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,

  // Completions from the router
  input  logic               fill_valid,
  input  logic [ENTRY_W-1:0] fill_entry,
  input  logic               fill_error,
  input  logic [FILL_W-1:0]  fill_data,
  output logic               fill_ready,

  // Head of the queue
  output logic [ENTRY_W-1:0] head_entry,
  output logic [FILL_W-1:0]  head_data,
  output logic [SET_W-1:0]   head_set,
  input  logic               head_live,
  input  logic               head_page,
  input  logic               head_stale,
  input  logic [KEY_W-1:0]   head_key,
  input  logic               head_victim_found,
  output logic               head_error_done,
  output logic               head_stale_done,
  output logic               head_page_done,

  // Slot requests
  output logic               descriptor_request,
  input  logic               descriptor_accept,
  output logic               page_request,
  input  logic               page_accept,

  // Write slot of a descriptor fill at S1
  input  logic               write_taken
);

  localparam int DEPTH   = 4;
  localparam int POINT_W = 2;

  logic [ENTRY_W-1:0] entry_q [DEPTH];
  logic               error_q [DEPTH];
  logic [FILL_W-1:0]  data_q  [DEPTH];
  logic [POINT_W-1:0] write_q;
  logic [POINT_W-1:0] read_q;
  logic [POINT_W:0]   count_q;
  logic [POINT_W:0]   count_next;
  logic               fill_ready_q;
  logic               pop;

  // ==========================================================================
  // Queue
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      entry_q[write_q] <= fill_entry;
      error_q[write_q] <= fill_error;
      data_q[write_q]  <= fill_data;
    end
  end

  // The router sees fill_ready one cycle late, so the queue keeps room for
  // a beat after it lowers the ready.
  assign count_next = count_q + (POINT_W + 1)'(fill_valid) - (POINT_W + 1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q  <= '0;
      count_q <= '0;
    end else begin
      if (fill_valid) begin
        write_q <= write_q + 1'b1;
      end
      if (pop) begin
        read_q <= read_q + 1'b1;
      end
      count_q <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      fill_ready_q <= 1'b0;
    end else begin
      fill_ready_q <= (count_next <= (POINT_W + 1)'(DEPTH - 2));
    end
  end

  assign fill_ready = fill_ready_q;
  assign head_entry = entry_q[read_q];
  assign head_data  = data_q[read_q];

  // ==========================================================================
  // Head class
  // ==========================================================================

  // The head is classified in three registered steps: its miss entry and
  // set, the state of that set, then the key check and the victim. Only a
  // stale mark can change the class later, and the write slot checks that
  // mark again at S3. The write slot of the fill before pins its way at S3,
  // which the victim search sees four cycles after the write slot left S1,
  // so a next head of the same set waits one cycle before its first step.
  // A head of another set, or a page fill, goes on at once. After that, pins
  // only fall while a fill waits, and a victim found here is still free when
  // the read slot reaches S1.
  logic               snap_valid_q;
  logic               look_valid_q;
  logic               snap_live_q;
  logic               snap_page_q;
  logic               snap_stale_q;
  logic [KEY_W-1:0]   snap_key_q;
  logic [SET_W-1:0]   snap_set_q;
  logic               class_valid_q;
  logic               class_dead_q;
  logic               class_error_q;
  logic               class_page_q;
  logic               class_stale_q;
  logic               class_pinned_q;
  logic               pending_q;
  logic               settle_q;
  logic [KEY_W-1:0]   data_key;
  logic               same_set;

  assign data_key = data_q[read_q][HOST_KEY_LSB +: KEY_W];
  assign same_set = (key_set(data_key) == snap_set_q) && !head_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_valid_q  <= 1'b0;
      look_valid_q  <= 1'b0;
      class_valid_q <= 1'b0;
      settle_q      <= 1'b0;
    end else begin
      settle_q      <= write_taken;
      snap_valid_q  <= (count_q != '0) && !pop && !(settle_q && same_set);
      look_valid_q  <= snap_valid_q && !pop;
      class_valid_q <= look_valid_q && !pop;
    end
  end

  always_ff @(posedge clk) begin
    snap_live_q    <= head_live;
    snap_page_q    <= head_page;
    snap_stale_q   <= head_stale;
    snap_key_q     <= head_key;
    snap_set_q     <= key_set(data_key);
    class_dead_q   <= !snap_live_q;
    class_error_q  <= error_q[read_q];
    class_page_q   <= snap_page_q;
    class_stale_q  <= snap_stale_q || (snap_key_q != data_key);
    class_pinned_q <= !head_victim_found;
  end

  assign head_set = snap_set_q;

  // ==========================================================================
  // Head action
  // ==========================================================================

  logic act;

  assign act = class_valid_q && !pending_q;

  assign head_error_done    = act && !class_dead_q && class_error_q;
  assign page_request       = act && !class_dead_q && !class_error_q && class_page_q;
  assign head_page_done     = page_request && page_accept;
  assign head_stale_done    = act && !class_dead_q && !class_error_q && !class_page_q && class_stale_q;
  assign descriptor_request = act && !class_dead_q && !class_error_q && !class_page_q && !class_stale_q
                           && !class_pinned_q;

  assign pop = (act && class_dead_q) || head_error_done || head_page_done || head_stale_done
            || write_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else begin
      if (descriptor_request && descriptor_accept) begin
        pending_q <= 1'b1;
      end
      if (write_taken) begin
        pending_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  logic checking;

  mkc_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checking)
  );

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!fill_valid || (count_q != (POINT_W + 1)'(DEPTH)) || pop)
        else $error("fill beat with a full fill queue");
      assert (!(act && class_dead_q))
        else $error("fill for miss entry %0d that waits for no fill", head_entry);
      assert (!write_taken || pending_q)
        else $error("descriptor write slot without a pending fill");
    end
  end
`endif

endmodule
