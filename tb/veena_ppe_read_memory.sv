// Read channel memory model

module veena_ppe_read_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_req_valid,
  input  logic [43:5]  rd_req_addr,
  input  logic         rd_req_len,
  input  logic [2:0]   rd_req_tag,
  output logic         rd_req_ready,
  output logic         rd_rsp_valid,
  output logic [255:0] rd_rsp_data,
  output logic [2:0]   rd_rsp_tag,
  output logic         rd_rsp_last,
  output logic         rd_rsp_error,
  input  logic         rd_rsp_ready
);
  import veena_ppe_tb_pkg::*;

  typedef struct {
    longint unsigned block;
    int              beats;
    int              tag;
    longint          taken_cycle;
    longint          ready_cycle;
    int              overtaken;
  } request_t;

  request_t pending [$];
  request_t active;
  bit       active_valid = 0;
  int       active_beat = 0;
  int       last_tag = -1;
  longint   cycle = 0;

  initial begin
    rd_req_ready = 0;
    rd_rsp_valid = 0;
    rd_rsp_data  = '0;
    rd_rsp_tag   = '0;
    rd_rsp_last  = 0;
    rd_rsp_error = 0;
  end

  // Look a block up through every mapped base of the region
  function automatic logic [255:0] block_data(longint unsigned block);
    logic [255:0] data = '0;
    foreach (memory_alias[a]) begin
      longint unsigned offset = ((block << 5) - memory_alias[a]) & ADDRESS_MASK;
      if (offset < REGION_WORDS * 8) begin
        int word = int'(offset >> 3);
        data = {region_words[word + 3], region_words[word + 2], region_words[word + 1], region_words[word]};
        break;
      end
    end
    return data;
  endfunction

  function automatic logic [255:0] random_block();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = random_next();
    return value;
  endfunction

  // Pick the next request to return, or -1
  // A request may start only when no older request has the same tag and no older request has been
  // overtaken twice, since starting it overtakes every older request still waiting.
  function automatic int choose_request();
    int candidates [$];
    int early [$];
    bit [7:0] blocked_tags = '0;
    bit saturated = 0;
    for (int i = 0; i < pending.size(); i++) begin
      if (!saturated && !blocked_tags[pending[i].tag]) begin
        if (pending[i].ready_cycle <= cycle)
          candidates.push_back(i);
        else if (i > 0 && pending[i].ready_cycle - memory_order_window <= cycle)
          early.push_back(i);
      end
      blocked_tags[pending[i].tag] = 1;
      if (pending[i].overtaken >= 2)
        saturated = 1;
    end
    if (!memory_worst_order)
      return candidates.size() == 0 ? -1 : candidates[random_range(0, candidates.size() - 1)];

    // Worst order: a read whose latency is up starts first, oldest first. Otherwise a later read
    // starts up to memory_order_window cycles early, but only to overtake an older one, and the
    // last tag is kept while it can be, so that one lane's beats come in runs.
    if (candidates.size() > 0)
      return candidates[0];
    foreach (early[e])
      if (pending[early[e]].tag == last_tag)
        return early[e];
    return early.size() == 0 ? -1 : early[early.size() - 1];
  endfunction

  task automatic present_beat();
    longint unsigned block = (active.block + longint'(active_beat)) & (ADDRESS_MASK >> 5);
    logic [255:0] data = block_data(block);
    bit error = memory_error_all || memory_error_blocks.exists(block);
    if (error) begin
      memory_error_beats++;
      if (block[0])
        data = data ^ random_block();
    end
    rd_rsp_valid <= 1;
    rd_rsp_data  <= data;
    rd_rsp_tag   <= 3'(active.tag);
    rd_rsp_last  <= (active_beat == active.beats - 1);
    rd_rsp_error <= error;
  endtask

  task automatic present_idle();
    rd_rsp_valid <= 0;
    rd_rsp_data  <= random_block();
    rd_rsp_tag   <= 3'(random_next());
    rd_rsp_last  <= random_next() & 1;
    rd_rsp_error <= random_next() & 1;
  endtask

  always @(posedge clk) begin
    cycle++;

    // Drop every outstanding read while the engine is in reset
    if (!rst_n) begin
      memory_discarded += pending.size() + (active_valid ? 1 : 0);
      pending.delete();
      active_valid = 0;
      present_idle();
      rd_req_ready <= random_percent(memory_request_ready_percent);
    end else begin

      // Take a request
      if (rd_req_valid === 1'b1 && rd_req_ready) begin
        request_t request;
        request.block = longint'(rd_req_addr);
        request.beats = rd_req_len ? 2 : 1;
        request.tag = int'(rd_req_tag);
        request.taken_cycle = cycle;
        request.ready_cycle = cycle + memory_latency + random_range(0, memory_spread);
        request.overtaken = 0;
        pending.push_back(request);
      end

      // Retire the beat just taken
      if (rd_rsp_valid && rd_rsp_ready === 1'b1) begin
        memory_beats_returned++;
        active_beat++;
        if (active_beat == active.beats)
          active_valid = 0;
        else
          present_beat();
      end

      // Start the next request unless a beat is still waiting
      if (!active_valid) begin
        int chosen;
        chosen = random_percent(memory_gap_percent) ? -1 : choose_request();
        if (chosen >= 0) begin
          if (chosen > 0)
            memory_overtakes++;
          for (int i = 0; i < chosen; i++)
            pending[i].overtaken++;
          active = pending[chosen];
          pending.delete(chosen);
          if (cycle - active.taken_cycle > memory_latency_max)
            memory_latency_max = int'(cycle - active.taken_cycle);
          if (cycle > active.ready_cycle)
            memory_late_reads++;
          active_valid = 1;
          active_beat = 0;
          last_tag = active.tag;
          present_beat();
        end else begin
          present_idle();
        end
      end

      // Toggle or draw the request ready
      if (memory_request_ready_percent < 0)
        rd_req_ready <= !rd_req_ready;
      else
        rd_req_ready <= random_percent(memory_request_ready_percent);
    end
  end

endmodule
