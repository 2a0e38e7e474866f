// Age epoch counter and the scan that queues removal of expired dynamic entries.
module fdb_aging
  import fdb_pkg::*;
  import fdb_top_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        aging_enable,
  input  logic [31:0]                 aging_period,
  output logic [EPOCH_W-1:0]          epoch,
  output logic                        epoch_step,

  output logic                        scan_valid,
  output logic [BUCKET_W-1:0]         scan_bucket,
  input  logic                        scan_grant,
  input  logic                        summary_valid,
  input  logic [1:0]                  summary_kind,
  input  logic [BANKS*WAYS-1:0]       summary_expired,

  output logic                        remove_valid,
  output request_t                    remove_request,
  input  logic                        remove_ready
);

  localparam logic [1:0] PH_READ = 2'd0;
  localparam logic [1:0] PH_WAIT = 2'd1;
  localparam logic [1:0] PH_REMOVE = 2'd2;

  // Index of the lowest set bit, as a tree of two-way choices.
  function automatic logic [$clog2(BANKS*WAYS)-1:0] lowest_index(input logic [BANKS*WAYS-1:0] mask);
    logic [BANKS*WAYS-1:0] any;
    logic [BANKS*WAYS-1:0][$clog2(BANKS*WAYS)-1:0] index;
    any = mask;
    for (int k = 0; k < BANKS * WAYS; k++) begin
      index[k] = ($clog2(BANKS * WAYS))'(k);
    end
    for (int width = 1; width < BANKS * WAYS; width = width * 2) begin
      for (int k = 0; k < BANKS * WAYS; k = k + 2 * width) begin
        index[k] = any[k] ? index[k] : index[k+width];
        any[k] = any[k] | any[k+width];
      end
    end
    return index[0];
  endfunction

  // EPOCH STEPS
  // The timer counts down from the period and starts again whenever the period register changes. A step
  // waits for a running scan to finish, so the 2-bit epoch moves at most once a scan and no entry can age
  // past its range unseen. The scan that a step begins is active only from the cycle after epoch_step, so
  // the scan counts as busy in that cycle too.
  logic        active;
  logic        scan_busy;
  logic [31:0] remaining;
  logic [31:0] period_seen;
  logic        running;

  assign running = aging_enable && (aging_period != '0);
  assign scan_busy = active || epoch_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      period_seen <= '0;
      epoch <= '0;
      epoch_step <= 1'b0;
    end else begin
      period_seen <= aging_period;
      epoch_step <= 1'b0;
      if (!running || (aging_period != period_seen)) begin
        remaining <= aging_period;
      end else if (remaining[31:1] == '0) begin
        if (!scan_busy) begin
          remaining <= aging_period;
          epoch <= epoch + 1'b1;
          epoch_step <= 1'b1;
        end
      end else begin
        remaining <= remaining - 1'b1;
      end
    end
  end

  // BUCKET SCAN
  // Every epoch step starts a scan from bucket 0.
  logic                               restart;
  logic [1:0]                         phase;
  logic [BANKS*WAYS-1:0]              expired;
  logic [BANKS*WAYS-1:0]              expired_next;
  logic [$clog2(BANKS*WAYS)-1:0]      first_next;
  logic [$clog2(BANKS*WAYS)-1:0]      first;
  logic                               bucket_done;

  assign scan_valid = active && (phase == PH_READ);
  assign bucket_done = (phase == PH_REMOVE) && (expired == '0);

  // The lowest expired way is kept in a register beside the mask. Both candidates for its next value, the lowest
  // way of a new summary and the lowest way left after the current removal, are found from registers, so the
  // queue's late ready only selects between them.
  logic                               load;
  logic                               removed;
  logic [$clog2(BANKS*WAYS)-1:0]      first_loaded;
  logic [$clog2(BANKS*WAYS)-1:0]      first_after;

  assign load = (phase == PH_WAIT) && summary_valid && (summary_kind == SLOT_SCAN);
  assign removed = remove_valid && remove_ready;
  assign first_loaded = lowest_index(summary_expired);
  assign first_after = lowest_index(expired & ~((BANKS * WAYS)'(1) << first));

  always_comb begin
    if (load) begin
      expired_next = summary_expired;
      first_next = first_loaded;
    end else if (removed) begin
      expired_next = expired & ~((BANKS * WAYS)'(1) << first);
      first_next = first_after;
    end else begin
      expired_next = expired;
      first_next = first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      restart <= 1'b0;
      phase <= PH_READ;
      scan_bucket <= '0;
    end else begin
      if (epoch_step) begin
        restart <= 1'b1;
      end
      case (phase)
        PH_READ: begin
          if (!active && (epoch_step || restart)) begin
            active <= 1'b1;
            restart <= 1'b0;
            scan_bucket <= '0;
          end else if (scan_grant) begin
            phase <= PH_WAIT;
          end
        end
        PH_WAIT: begin
          if (summary_valid && (summary_kind == SLOT_SCAN)) begin
            phase <= PH_REMOVE;
          end
        end
        default: begin
          if (bucket_done) begin
            phase <= PH_READ;
            scan_bucket <= scan_bucket + 1'b1;
            if (scan_bucket == '1) begin
              active <= restart || epoch_step;
              restart <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    expired <= expired_next;
    first <= first_next;
  end

  // REMOVE REQUESTS
  logic [BANK_W-1:0] remove_bank;
  logic [WAY_W-1:0]  remove_way;

  assign remove_bank = first[WAY_W+:BANK_W];
  assign remove_way = first[WAY_W-1:0];
  assign remove_valid = (phase == PH_REMOVE) && (expired != '0);

  always_comb begin
    remove_request = '0;
    remove_request.op = OP_REMOVE;
    remove_request.key = location_key(remove_bank, scan_bucket, remove_way);
    remove_request.mask = BANKS'(1) << remove_bank;
    remove_request.bucket = {BANKS{scan_bucket}};
  end

endmodule
