// Register ring node with the host command, response and log crossings.
module fdb_ring (
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic                         clk,
  input  logic                         core_rst_n,
  input  logic                         core_ready,
  input  logic                         scan_en,

  input  logic                         ring_in_valid,
  input  logic [7:0]                   ring_in_data,
  output logic                         ring_out_valid,
  output logic [7:0]                   ring_out_data,

  output logic                         cmd_valid,
  output logic [fdb_pkg::RECORD_W-1:0] cmd_data,
  input  logic                         cmd_ready,
  input  logic                         resp_valid,
  input  logic [fdb_pkg::RECORD_W-1:0] resp_data,
  output logic                         resp_ready,
  input  logic                         logq_valid,
  input  logic [fdb_pkg::RECORD_W-1:0] logq_data,
  output logic                         logq_ready,
  output logic                         ring_reset_core
);

  localparam int WORD_W = fdb_pkg::RECORD_W;

  localparam logic [31:0] RING_ID = 32'h0FDB_0100;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_CMD3 = 8'h07;
  localparam logic [7:0] ADDR_RESP3 = 8'h0B;
  localparam logic [7:0] ADDR_LOG3 = 8'h0F;

  localparam logic [3:0] FRAME_WRITE = 4'd1;
  localparam logic [3:0] FRAME_READ = 4'd2;

  localparam logic [1:0] FRAME_OK = 2'd0;
  localparam logic [1:0] FRAME_NOT_READY = 2'd1;
  localparam logic [1:0] FRAME_BAD_ADDRESS = 2'd2;

  localparam logic [2:0] POS_ADDRESS = 3'd2;
  localparam logic [2:0] POS_LAST = 3'd6;
  localparam logic [2:0] POS_BEYOND = 3'd7;

  // RESETS
  logic ring_rst_sync_n;
  logic ring_reset;
  logic core_reset;

  fdb_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_n),
    .rst_sync_n  (ring_rst_sync_n)
  );

  assign ring_reset = !ring_rst_sync_n;
  assign core_reset = !core_rst_n;

  // RESET HANDSHAKE
  // A side in reset raises its request and keeps its pointers until the other
  // side shows, through the echo of that request, that it has closed its ports.
  // Only then are the pointers emptied. A side leaves its hold only when the
  // other side has let go, so neither side ever compares a live pointer with a
  // stale copy, whatever the lengths and order of the two resets.
  logic       ring_request;            // ring side asks the core side to empty
  logic       ring_sees_core_request;  // also the echo back to the core side
  logic       ring_sees_echo;
  logic       ring_echo_seen;
  logic       ring_core_ready;
  logic       ring_hold;
  logic       ring_flush;
  logic       core_request;
  logic       core_sees_ring_request;  // also the echo back to the ring side
  logic       core_sees_echo;
  logic [3:0] core_echo_count;
  logic       core_ready_sent;
  logic       core_hold;
  logic       core_flush;

  fdb_sync #(.WIDTH(3)) u_ring_sync (
    .clk (ring_clk),
    .d   ({core_request, core_sees_ring_request, core_ready_sent}),
    .q   ({ring_sees_core_request, ring_sees_echo, ring_core_ready})
  );

  fdb_sync #(.WIDTH(2)) u_core_sync (
    .clk (clk),
    .d   ({ring_request, ring_sees_core_request}),
    .q   ({core_sees_ring_request, core_sees_echo})
  );

  // The request drops one ring cycle after the pointers are emptied.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_request <= 1'b1;
      ring_echo_seen <= 1'b0;
    end else begin
      ring_echo_seen <= ring_sees_echo;
      if (ring_sees_echo && ring_echo_seen) begin
        ring_request <= 1'b0;
      end
    end
  end

  // The core request stays up for 15 cycles of echo after the core reset, about
  // two ring periods. A core reset can start while the echo of the previous one
  // is still high, and the ring side must still see the new request. The wait
  // also lets the emptied core pointers reach the ring side before it lets go.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_request <= 1'b1;
      core_echo_count <= '1;
    end else if (!core_sees_echo) begin
      core_echo_count <= '1;
    end else if (core_echo_count != '0) begin
      core_echo_count <= core_echo_count - 1'b1;
    end else begin
      core_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_ready_sent <= 1'b0;
    end else begin
      core_ready_sent <= core_ready;
    end
  end

  assign ring_hold = ring_reset || ring_request || ring_sees_echo || ring_sees_core_request;
  assign ring_flush = ring_sees_echo || ring_sees_core_request;
  assign core_hold = core_reset || core_request || core_sees_echo || core_sees_ring_request;
  assign core_flush = core_sees_echo || core_sees_ring_request;

  assign ring_reset_core = core_sees_ring_request;

  // CROSSING FIFOS
  logic              cmd_push;
  logic              cmd_fifo_ready;
  logic [WORD_W-1:0] cmd_fifo_word;
  logic              cmd_fifo_valid;
  logic [WORD_W-1:0] cmd_fifo_data;
  logic              cmd_load;
  logic              resp_waiting;
  logic              resp_pop;
  logic [WORD_W-1:0] resp_head;
  logic              log_waiting;
  logic              log_pop;
  logic [WORD_W-1:0] log_head;

  fdb_async_fifo #(.WIDTH(WORD_W)) u_cmd_fifo (
    .scan_en  (scan_en),
    .wr_clk   (ring_clk),
    .wr_hold  (ring_hold),
    .wr_flush (ring_flush),
    .wr_valid (cmd_push),
    .wr_ready (cmd_fifo_ready),
    .wr_data  (cmd_fifo_word),
    .rd_clk   (clk),
    .rd_hold  (core_hold),
    .rd_flush (core_flush),
    .rd_valid (cmd_fifo_valid),
    .rd_ready (cmd_load),
    .rd_data  (cmd_fifo_data)
  );

  fdb_async_fifo #(.WIDTH(WORD_W)) u_resp_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk),
    .wr_hold  (core_hold),
    .wr_flush (core_flush),
    .wr_valid (resp_valid),
    .wr_ready (resp_ready),
    .wr_data  (resp_data),
    .rd_clk   (ring_clk),
    .rd_hold  (ring_hold),
    .rd_flush (ring_flush),
    .rd_valid (resp_waiting),
    .rd_ready (resp_pop),
    .rd_data  (resp_head)
  );

  fdb_async_fifo #(.WIDTH(WORD_W)) u_log_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk),
    .wr_hold  (core_hold),
    .wr_flush (core_flush),
    .wr_valid (logq_valid),
    .wr_ready (logq_ready),
    .wr_data  (logq_data),
    .rd_clk   (ring_clk),
    .rd_hold  (ring_hold),
    .rd_flush (ring_flush),
    .rd_valid (log_waiting),
    .rd_ready (log_pop),
    .rd_data  (log_head)
  );

  // COMMAND OUTPUT REGISTER
  // The command is registered in the core domain, so the crossing ends here
  // and the core sees a plain register. The hold masks the valid at once, from
  // the first cycle of either reset as seen by the core.
  logic cmd_clk;
  logic cmd_loaded;

  assign cmd_load = cmd_fifo_valid && (!cmd_loaded || cmd_ready);
  assign cmd_valid = cmd_loaded && !core_hold;

  always_ff @(posedge clk) begin
    if (core_hold) begin
      cmd_loaded <= 1'b0;
    end else if (cmd_load) begin
      cmd_loaded <= 1'b1;
    end else if (cmd_ready) begin
      cmd_loaded <= 1'b0;
    end
  end

  fdb_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (cmd_load),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_data <= cmd_fifo_data;
  end

  // RING INPUT STAGE
  // A frame cut by a ring reset is dropped to its end, so that its tail is
  // never taken for a new frame.
  logic       skip_frame;
  logic       in_valid;
  logic [7:0] in_data;
  logic [2:0] in_pos;
  logic [2:0] in_pos_next;

  assign in_pos_next = (in_pos == POS_BEYOND) ? POS_BEYOND : in_pos + 1'b1;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      skip_frame <= ring_in_valid;
      in_valid <= 1'b0;
      in_pos <= '0;
    end else begin
      skip_frame <= skip_frame && ring_in_valid;
      in_valid <= ring_in_valid && !skip_frame;
      in_pos <= in_valid ? in_pos_next : '0;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // FRAME SERVICE
  // The status goes out in the control byte, one byte ahead of the address it
  // depends on, so it is decided from the address on ring_in while the control
  // byte waits in the input stage.
  logic        hop_zero;
  logic        serve;
  logic        op_read;
  logic        op_write;
  logic        readable;
  logic        writable;
  logic        command_refused;
  logic [1:0]  status;
  logic        read_access;
  logic        write_access;
  logic [7:0]  address;
  logic        read_now;
  logic        write_now;
  logic [31:0] shift;
  logic [31:0] read_value;
  logic [31:0] write_word;
  logic        core_up;
  logic        restarted;
  logic        core_request_seen;
  logic        status_read;

  assign serve = hop_zero && !in_data[7];
  assign op_read = in_data[3:0] == FRAME_READ;
  assign op_write = in_data[3:0] == FRAME_WRITE;
  assign readable = ring_in_data == ADDR_ID || ring_in_data == ADDR_STATUS || ring_in_data[7:3] == 5'b00001;
  assign writable = ring_in_data[7:2] == 6'b000001;
  assign command_refused = ring_in_data == ADDR_CMD3 && !(core_up && cmd_fifo_ready);

  always_comb begin
    if (!(op_read && readable) && !(op_write && writable)) begin
      status = FRAME_BAD_ADDRESS;
    end else if (op_write && command_refused) begin
      status = FRAME_NOT_READY;
    end else begin
      status = FRAME_OK;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      hop_zero <= 1'b0;
      read_access <= 1'b0;
      write_access <= 1'b0;
    end else if (in_valid && in_pos == 3'd0) begin
      hop_zero <= in_data == 8'd0;
    end else if (in_valid && in_pos == 3'd1) begin
      read_access <= serve && op_read && status == FRAME_OK;
      write_access <= serve && op_write && status == FRAME_OK;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid && in_pos == 3'd1) begin
      address <= ring_in_data;
    end
  end

  assign read_now = in_valid && in_pos == POS_ADDRESS && read_access;
  assign write_now = in_valid && in_pos == POS_LAST && write_access;

  // READ VALUE
  assign core_up = ring_core_ready && !ring_hold;

  always_comb begin
    if (address == ADDR_ID) begin
      read_value = RING_ID;
    end else if (address == ADDR_STATUS) begin
      read_value = {27'd0, restarted, log_waiting, resp_waiting, !cmd_fifo_ready && !ring_hold, ring_core_ready && !ring_sees_core_request};
    end else if (address[2] && log_waiting) begin
      read_value = log_head[32*address[1:0] +: 32];
    end else if (!address[2] && resp_waiting) begin
      read_value = resp_head[32*address[1:0] +: 32];
    end else begin
      read_value = '0;
    end
  end

  // A read takes its value, and pops or clears, as the address byte passes.
  // Data bytes then shift out while written bytes shift in.
  always_ff @(posedge ring_clk) begin
    if (read_now) begin
      shift <= read_value;
    end else if (in_valid && in_pos > POS_ADDRESS && in_pos < POS_LAST) begin
      shift <= {in_data, shift[31:8]};
    end
  end

  assign status_read = read_now && address == ADDR_STATUS;
  assign resp_pop = read_now && address == ADDR_RESP3;
  assign log_pop = read_now && address == ADDR_LOG3;

  // CORE RESTART FLAG
  // The flag is set when the core's reset request falls and cleared by the
  // first STATUS read after that. A ring reset leaves the flag and its edge
  // detector alone, so the host learns of every core reset from STATUS even
  // when a ring reset drops the RESTARTED response or comes before the fall.
  // The request itself clears the flag, which also defines it at power-up.
  always_ff @(posedge ring_clk) begin
    core_request_seen <= ring_sees_core_request;
    if (ring_sees_core_request) begin
      restarted <= 1'b0;
    end else begin
      restarted <= core_request_seen || (restarted && !status_read);
    end
  end

  // COMMAND WORDS
  // A write takes effect on the last byte of its frame.
  logic [31:0] command_word [3];

  assign write_word = {in_data, shift[31:8]};

  for (genvar i = 0; i < 3; i++) begin : g_command_word
    logic        word_clk;
    logic [31:0] stored;

    fdb_clock_gate u_word_gate (
      .clk         (ring_clk),
      .enable      (write_now && address[1:0] == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= write_word;
    end

    assign command_word[i] = stored;
  end

  assign cmd_push = write_now && address == ADDR_CMD3;
  assign cmd_fifo_word = {write_word, command_word[2], command_word[1], command_word[0]};

  // RING OUTPUT STAGE
  logic [7:0] out_byte;

  always_comb begin
    out_byte = in_data;
    if (in_pos == 3'd0) begin
      out_byte = in_data - {7'd0, in_data != 8'd0};
    end else if (in_pos == 3'd1 && serve) begin
      out_byte = {1'b1, status, in_data[4:0]};
    end else if (in_pos > POS_ADDRESS && in_pos <= POS_LAST && read_access) begin
      out_byte = shift[7:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= out_byte;
  end

endmodule
