// Host at the far end of the register ring: commands, responses and the change-log mirror.
package fdb_tb_host;
  import fdb_ref_model::*;

  class fdb_host;
    virtual fdb_tb_ring_if ring;
    fdb_table mirror;
    int errors;

    function new(virtual fdb_tb_ring_if ring);
      this.ring = ring;
      mirror = new();
      resend_position = -1;
      next_tag = 1;
      ack_batch = 32;
      auto_ack = 1;
      background_limit = 1000;
      command_record_limit = 1000;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40) begin
        $display("BENCH FAIL host at %0.3f ns: %s", $realtime, message);
      end
    endfunction

    // RING FRAMES
    function void check_frame(frame_t sent, frame_t seen);
      frame_t expected;
      if ($isunknown(seen)) begin
        fail($sformatf("frame sent %h returned with unknown bits %h", sent, seen));
        return;
      end
      expected = sent;
      if (sent.hop != 0) begin
        expected.hop = sent.hop - 8'd1;
        if (seen != expected) begin
          fail($sformatf("frame for another node sent %h returned %h, expected %h", sent, seen, expected));
        end
      end else if (sent.control[7]) begin
        if (seen != sent) begin
          fail($sformatf("served frame sent %h returned changed %h", sent, seen));
        end
      end else begin
        if (seen.hop != 0 || !seen.control[7] || seen.control[4:0] != sent.control[4:0] || seen.address != sent.address
            || seen.control[6:5] == 2'd3) begin
          fail($sformatf("frame sent %h returned %h", sent, seen));
        end
        if (sent.control[3:0] == FRAME_WRITE && seen.data != sent.data) begin
          fail($sformatf("write frame sent %h returned other data %h", sent, seen));
        end
      end
    endfunction

    // Sends frames back to back and collects the frames that return. A ring reset on the way loses the batch.
    // The lock is the interface's, because flags in a class are not safe between processes in every simulator.
    task transfer(input frame_t frames [$], output frame_t replies [$], output bit lost);
      longint reset_before;
      int start_since;
      int waited;
      while (ring.busy) begin
        @(posedge ring.ring_clk);
      end
      ring.busy = 1;
      ring.rx_frames.delete();
      reset_before = ring.reset_cycles_total;
      start_since = ring.since_reset;
      foreach (frames[i]) begin
        ring.send_queue.push_back(frames[i]);
      end
      waited = 0;
      while ((ring.send_queue.size() != 0 || ring.position >= 0 || ring.rx_frames.size() < frames.size())
             && ring.reset_cycles_total == reset_before && waited < 64) begin
        @(posedge ring.ring_clk);
        if (ring.send_queue.size() == 0 && ring.position < 0) begin
          waited++;
        end
      end
      replies = ring.rx_frames;
      lost = ring.reset_cycles_total != reset_before || !ring.ring_rst_n;
      if (!lost && replies.size() != frames.size()) begin
        if (start_since > RING_GRACE) begin
          fail($sformatf("%0d of %0d frames came back from the ring", replies.size(), frames.size()));
        end
        lost = 1;
      end
      if (!lost) begin
        foreach (frames[i]) begin
          check_frame(frames[i], replies[i]);
        end
      end
      ring.busy = 0;
    endtask

    task ring_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] status,
                             output bit lost);
      frame_t frames [$];
      frame_t replies [$];
      frames.push_back(make_frame(FRAME_READ, address, '0));
      transfer(frames, replies, lost);
      data = lost ? '0 : replies[0].data;
      status = lost ? 2'd3 : replies[0].control[6:5];
    endtask

    // Every STATUS read goes through here, because reading clears the restarted bit.
    task read_status(output logic [31:0] data, output bit lost);
      logic [1:0] status;
      ring_read(RING_STATUS, data, status, lost);
      if (!lost) begin
        last_status = data;
        if (data[4]) begin
          restarted_reads++;
        end
      end
    endtask

    task ring_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] status,
                              output bit lost);
      frame_t frames [$];
      frame_t replies [$];
      frames.push_back(make_frame(FRAME_WRITE, address, data));
      transfer(frames, replies, lost);
      status = lost ? 2'd3 : replies[0].control[6:5];
    endtask

    // Sends one raw frame and returns what came back.
    task raw_frame(input frame_t frame, output frame_t seen, output bit lost);
      frame_t frames [$];
      frame_t replies [$];
      frames.push_back(frame);
      transfer(frames, replies, lost);
      seen = lost ? '0 : replies[0];
    endtask

    // CORE RESET TRACKING
    int      known_core_resets;
    int      discarded_records;
    int      restarted;
    int      restarted_reads;
    logic [31:0] last_status;

    // COMMANDS AND RESPONSES
    logic [127:0] outstanding [int];
    response_t    responses [int];
    bit           lost_tags [int];
    response_t    host_responses [$];
    record_t      host_records [$];
    int           next_tag;
    int           late_responses;
    int           command_count;

    // Tags of commands lost in a reset are taken again only when no other tag is free, so that a response
    // that should never come cannot pass for the answer to a new command.
    function logic [7:0] new_tag();
      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < 255; i++) begin
          next_tag = next_tag == 255 ? 1 : next_tag + 1;
          if (!outstanding.exists(next_tag) && !responses.exists(next_tag) && (pass == 1 || !lost_tags.exists(next_tag))) begin
            if (lost_tags.exists(next_tag)) begin
              lost_tags.delete(next_tag);
            end
            return 8'(next_tag);
          end
        end
      end
      fail("no free host tag");
      return 8'd1;
    endfunction

    function void core_reset_begin();
      foreach (outstanding[tag]) begin
        lost_tags[tag] = 1;
      end
      outstanding.delete();
      held.delete();
      resend.delete();
      resend_position = -1;
      unacked = 0;
      ack_inflight = 0;
      mirror.clear();
    endfunction

    // Outcome: 0 accepted, 1 refused with NOT_READY, 2 lost in a ring reset.
    task submit(input logic [127:0] word, output int outcome);
      frame_t frames [$];
      frame_t replies [$];
      bit lost;
      for (int i = 0; i < 4; i++) begin
        frames.push_back(make_frame(FRAME_WRITE, RING_CMD0 + 8'(i), word[32*i +: 32]));
      end
      transfer(frames, replies, lost);
      if (lost) begin
        lost_tags[int'(word[123:116])] = 1;
        outcome = 2;
        return;
      end
      for (int i = 0; i < 3; i++) begin
        if (replies[i].control[6:5] != FRAME_OK) begin
          fail($sformatf("write of CMD%0d returned status %0d", i, replies[i].control[6:5]));
        end
      end
      case (replies[3].control[6:5])
        FRAME_OK: begin
          outstanding[int'(word[123:116])] = word;
          command_count++;
          outcome = 0;
        end
        FRAME_NOT_READY: begin
          outcome = 1;
        end
        default: begin
          fail($sformatf("write of CMD3 returned status %0d", replies[3].control[6:5]));
          outcome = 1;
        end
      endcase
    endtask

    // Writes only the first words of a command, as a host cut off by a ring reset would.
    task partial_command(input logic [127:0] word, input int words, output bit lost);
      frame_t frames [$];
      frame_t replies [$];
      for (int i = 0; i < words; i++) begin
        frames.push_back(make_frame(FRAME_WRITE, RING_CMD0 + 8'(i), word[32*i +: 32]));
      end
      transfer(frames, replies, lost);
    endtask

    function void take_response(logic [127:0] word);
      response_t response;
      int tag;
      logic [127:0] command;
      response = word;
      if (word == '0) begin
        fail("response register read as empty while STATUS showed a response");
        return;
      end
      if (response.status == STATUS_RESTARTED) begin
        if (response.command != 0 || response.tag != 0 || response.stamp != 0) begin
          fail($sformatf("RESTARTED response carries command %0d tag %0d stamp %0d", response.command, response.tag,
                         response.stamp));
        end
        restarted++;
        foreach (outstanding[t]) begin
          lost_tags[t] = 1;
        end
        outstanding.delete();
        return;
      end
      tag = int'(response.tag);
      if (response.zero != 0) begin
        fail($sformatf("response has bits 81:32 set: %h", word));
      end
      if (outstanding.exists(tag)) begin
        command = outstanding[tag];
        outstanding.delete(tag);
        if (response.command != command[127:124]) begin
          fail($sformatf("response to tag %0d echoes command %0d, sent %0d", tag, response.command, command[127:124]));
        end
        if (command[127:124] != CMD_LOG_ACK) begin
          responses[tag] = response;
        end
        if (command[127:124] == CMD_LOG_ACK && ack_inflight != 0) begin
          if (response.status != STATUS_OK) begin
            fail($sformatf("LOG_ACK answered with status %0d", response.status));
          end
          for (int i = 0; i < ack_inflight && held.size() != 0; i++) begin
            void'(held.pop_front());
          end
          ack_inflight = 0;
        end
        if (command[127:124] == CMD_ADD || command[127:124] == CMD_DELETE) begin
          host_responses.push_back(response);
        end
      end else if (lost_tags.exists(tag)) begin
        late_responses++;
        if (!ring.core_window) begin
          fail($sformatf("response to tag %0d, a command accepted before a reset", tag));
        end
      end else begin
        fail($sformatf("response with a tag that has no command: %h", word));
      end
    endfunction

    // CHANGE LOG
    logic [127:0] held [$];         // read and not yet known to be acknowledged
    logic [127:0] resend [$];       // expected again after a ring reset
    int           resend_position;
    int           resend_skip;
    int           resent_records;
    int           unacked;
    int           ack_inflight;
    int           ack_batch;
    bit           auto_ack;
    int           records_seen;
    int           op_count [16];
    int           learns_by_key [logic [59:0]];
    record_t      purges [$];
    record_t      removes [$];
    record_t      replays [$];
    int           known_ring_resets;

    function void take_record(logic [127:0] word);
      record_t record;
      record = word;
      if (word == '0) begin
        fail("log register read as empty while STATUS showed a record");
        return;
      end
      if (ring.core_window) begin
        discarded_records++;
        return;
      end
      if (resend.size() != 0) begin
        if (resend_position < 0) begin
          if (word == resend[0]) begin
            resend_position = 0;
          end else if (resend_skip > 0 && resend_skip < resend.size() && word == resend[resend_skip]) begin
            resend_position = resend_skip;
            for (int i = 0; i < resend_skip; i++) begin
              void'(held.pop_front());
            end
            unacked -= resend_skip;
          end else if (resend_skip == resend.size()) begin
            held.delete();
            unacked = 0;
            resend.delete();
          end else begin
            fail($sformatf("first record after the ring reset is not the oldest unacknowledged: %s", record_text(record)));
            resend.delete();
          end
        end
        if (resend.size() != 0) begin
          if (word != resend[resend_position]) begin
            fail($sformatf("record sent again differs: %s", record_text(record)));
          end
          resend_position++;
          resent_records++;
          if (resend_position == resend.size()) begin
            resend.delete();
          end
          return;
        end
      end
      mirror.apply(record);
      records_seen++;
      op_count[record.op]++;
      if (record.op == OP_LEARN) begin
        learns_by_key[record.key] = learns_by_key.exists(record.key) ? learns_by_key[record.key] + 1 : 1;
      end
      if (record.op == OP_ADD || record.op == OP_DELETE) begin
        host_records.push_back(record);
      end
      if (record.op == OP_PURGE) begin
        purges.push_back(record);
      end
      if (record.op == OP_REMOVE) begin
        removes.push_back(record);
      end
      if (record.op == OP_REPLAY) begin
        replays.push_back(record);
      end
      held.push_back(word);
      unacked++;
    endfunction

    function void ring_reset_seen();
      foreach (outstanding[t]) begin
        lost_tags[t] = 1;
      end
      outstanding.delete();
      resend = held;
      resend_position = -1;
      resend_skip = ack_inflight;
      unacked = held.size();
      ack_inflight = 0;
      responses.delete();
    endfunction

    // SERVICE
    // One round: read STATUS, then a response and as many records as are waiting, up to the limit.
    task service(input int record_limit, output bit activity);
      frame_t frames [$];
      frame_t replies [$];
      bit lost;
      logic [31:0] status_word;
      logic [1:0] status;
      logic [127:0] word;
      int records;
      int outcome;
      logic [7:0] tag;

      if (known_core_resets != ring.core_resets) begin
        known_core_resets = ring.core_resets;
        core_reset_begin();
      end
      if (known_ring_resets != ring.ring_resets) begin
        known_ring_resets = ring.ring_resets;
        ring_reset_seen();
      end
      activity = 0;
      read_status(status_word, lost);
      if (lost) begin
        return;
      end

      if (status_word[2]) begin
        frames.delete();
        for (int i = 0; i < 4; i++) begin
          frames.push_back(make_frame(FRAME_READ, RING_RESP0 + 8'(i), '0));
        end
        transfer(frames, replies, lost);
        if (lost) begin
          return;
        end
        take_response({replies[3].data, replies[2].data, replies[1].data, replies[0].data});
        activity = 1;
      end

      records = 0;
      while (status_word[3] && records < record_limit) begin
        frames.delete();
        for (int i = 0; i < 4; i++) begin
          frames.push_back(make_frame(FRAME_READ, RING_LOG0 + 8'(i), '0));
        end
        frames.push_back(make_frame(FRAME_READ, RING_STATUS, '0));
        transfer(frames, replies, lost);
        if (lost) begin
          return;
        end
        word = {replies[3].data, replies[2].data, replies[1].data, replies[0].data};
        status_word = replies[4].data;
        last_status = status_word;
        if (status_word[4]) begin
          restarted_reads++;
        end
        if (known_ring_resets == ring.ring_resets) begin
          take_record(word);
        end
        records++;
        activity = 1;
      end

      if (auto_ack && unacked >= ack_batch && ack_inflight == 0 && !ring.core_window && resend.size() == 0) begin
        log_ack(2048, outcome);
      end
    endtask

    // Acknowledges up to limit of the records read so far.
    task log_ack(input int limit, output int outcome);
      logic [7:0] tag;
      int count;
      count = unacked < limit ? unacked : limit;
      outcome = 1;
      if (count == 0 || ack_inflight != 0) begin
        return;
      end
      tag = new_tag();
      submit(command_word(CMD_LOG_ACK, tag, 1'b0, 6'd0, 12'(count), 8'd0, 60'd0), outcome);
      if (outcome == 0) begin
        ack_inflight = count;
        unacked -= count;
      end
    endtask

    // Serves the ring until neither a response nor a record has been waiting for some rounds.
    task drain();
      int quiet;
      bit activity;
      int outcome;
      quiet = 0;
      while (quiet < 3) begin
        service(1000, activity);
        quiet = activity || outstanding.size() != 0 ? 0 : quiet + 1;
        if (!activity) begin
          repeat (16) @(posedge ring.ring_clk);
        end
      end
      if (unacked != 0) begin
        log_ack(2048, outcome);
        while (ack_inflight != 0 && outcome == 0) begin
          service(1000, activity);
        end
      end
    endtask

    // Serves the ring until no response or record has been waiting for some rounds, and acknowledges nothing.
    task read_waiting();
      int quiet;
      bit activity;
      quiet = 0;
      while (quiet < 3) begin
        service(1000, activity);
        quiet = activity || outstanding.size() != 0 ? 0 : quiet + 1;
        if (!activity) begin
          repeat (16) @(posedge ring.ring_clk);
        end
      end
    endtask

    bit background_stop;
    int background_limit;

    task background();
      bit activity;
      ring.background_running = 1;
      while (!background_stop) begin
        service(background_limit, activity);
        if (!activity) begin
          repeat (8) @(posedge ring.ring_clk);
        end
      end
      ring.background_running = 0;
    endtask

    // Serves the ring for about this many ring cycles while traffic goes on.
    task serve(input int ring_cycles);
      bit activity;
      longint stop;
      stop = ring.ring_cycle + ring_cycles;
      while (ring.ring_cycle < stop) begin
        service(8, activity);
        if (!activity) begin
          repeat (8) @(posedge ring.ring_clk);
        end
      end
    endtask

    // BLOCKING COMMANDS
    // Pushes a command, waiting while the command FIFO is full. Outcome: 0 accepted, 1 refused because the
    // core is not ready, 2 lost in a ring reset.
    task issue(input logic [127:0] word, output int outcome);
      bit activity;
      logic [31:0] data;
      logic [1:0] status;
      bit lost;
      int tries;
      tries = 0;
      forever begin
        submit(word, outcome);
        if (outcome != 1) begin
          return;
        end
        read_status(data, lost);
        if (lost || !data[0]) begin
          return;
        end
        tries++;
        if (tries > 1000) begin
          fail($sformatf("command FIFO stays full for command %h", word));
          return;
        end
        service(8, activity);
      end
    endtask

    // Outcome: 0 answered, 2 lost in a reset.
    task wait_response(input logic [7:0] tag, output response_t response, output int outcome);
      int rounds;
      bit activity;
      rounds = 0;
      response = '0;
      outcome = 0;
      while (!responses.exists(int'(tag))) begin
        if (lost_tags.exists(int'(tag))) begin
          outcome = 2;
          return;
        end
        service(command_record_limit, activity);
        rounds++;
        if (rounds > 4000) begin
          fail($sformatf("no response to tag %0d", tag));
          outcome = 2;
          return;
        end
        if (!activity) begin
          repeat (4) @(posedge ring.ring_clk);
        end
      end
      response = responses[int'(tag)];
      responses.delete(int'(tag));
    endtask

    int command_record_limit;

    // Outcome: 0 answered, 1 refused because the core is not ready, 2 lost in a reset.
    task command(input logic [127:0] word, output response_t response, output int outcome);
      response = '0;
      issue(word, outcome);
      if (outcome != 0) begin
        return;
      end
      wait_response(word[123:116], response, outcome);
    endtask

    task add(input logic [59:0] key, input logic [5:0] port, input logic is_static,
                       output response_t response);
      int outcome;
      command(command_word(CMD_ADD, new_tag(), is_static, port, 12'd0, 8'd0, key), response, outcome);
      if (outcome != 0) begin
        fail($sformatf("ADD of %h got no response (outcome %0d)", key, outcome));
      end
    endtask

    task delete_key(input logic [59:0] key, output response_t response);
      int outcome;
      command(command_word(CMD_DELETE, new_tag(), 1'b0, 6'd0, 12'd0, 8'd0, key), response, outcome);
      if (outcome != 0) begin
        fail($sformatf("DELETE of %h got no response (outcome %0d)", key, outcome));
      end
    endtask

    task reg_write(input logic [7:0] address, input logic [31:0] data);
      response_t response;
      int outcome;
      command(command_word(CMD_REG_WRITE, new_tag(), 1'b0, 6'd0, 12'd0, address, {28'd0, data}), response, outcome);
      if (outcome != 0 || response.status != STATUS_OK) begin
        fail($sformatf("REG_WRITE %0h failed: outcome %0d status %0d", address, outcome, response.status));
      end
    endtask

    task reg_read(input logic [7:0] address, output logic [31:0] data);
      response_t response;
      int outcome;
      command(command_word(CMD_REG_READ, new_tag(), 1'b0, 6'd0, 12'd0, address, 60'd0), response, outcome);
      if (outcome != 0 || response.status != STATUS_OK) begin
        fail($sformatf("REG_READ %0h failed: outcome %0d status %0d", address, outcome, response.status));
      end
      data = response.data;
    endtask

    // RESPONSES AGAINST RECORDS
    // Every answered ADD, and every DELETE that found its key, has a record with the same tag, stamp and place.
    function void reconcile();
      bit found;
      if (!mirror.exact) begin
        return;
      end
      if (mirror.evictions.size() != 0) begin
        fail($sformatf("%0d EVICT records without their ADD", mirror.evictions.size()));
      end
      foreach (host_responses[i]) begin
        if (host_responses[i].status != STATUS_OK) begin
          continue;
        end
        found = 0;
        foreach (host_records[j]) begin
          if (host_records[j].tag == host_responses[i].tag && host_records[j].stamp == host_responses[i].stamp) begin
            found = 1;
            if (host_records[j].op != host_responses[i].command + 4'd4 || host_records[j].bank != host_responses[i].bank
                || host_records[j].way != host_responses[i].way || host_records[j].bucket != host_responses[i].bucket) begin
              fail($sformatf("response %h and its record disagree: %s", host_responses[i], record_text(host_records[j])));
            end
          end
        end
        if (!found) begin
          fail($sformatf("no record for answered host write %h", host_responses[i]));
        end
      end
      host_responses.delete();
      host_records.delete();
    endfunction

  endclass

endpackage
