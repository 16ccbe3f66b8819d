// Veena-PPE testbench package

package veena_ppe_tb_pkg;

  // Register map
  localparam logic [7:0] REG_ID              = 8'h00;
  localparam logic [7:0] REG_CONTROL         = 8'h04;
  localparam logic [7:0] REG_REGION_BASE_LO  = 8'h08;
  localparam logic [7:0] REG_REGION_BASE_HI  = 8'h0C;
  localparam logic [7:0] REG_STATUS          = 8'h10;
  localparam logic [7:0] REG_FRAME_STATUS    = 8'h14;
  localparam logic [7:0] REG_RECLAIM_STATUS  = 8'h18;
  localparam logic [7:0] REG_RECLAIM_POP     = 8'h1C;
  localparam logic [7:0] REG_PAGES_DONE      = 8'h20;
  localparam logic [7:0] REG_PAGES_FAILED    = 8'h24;
  localparam logic [7:0] REG_LAST_ERROR      = 8'h28;
  localparam logic [7:0] REG_LAST_ERROR_PAGE = 8'h2C;
  localparam logic [31:0] ID_VALUE = 32'h5050_4501;

  // Completion status codes
  localparam int STATUS_OK            = 0;
  localparam int STATUS_DECODE_ERROR  = 1;
  localparam int STATUS_COMMAND_ERROR = 2;
  localparam int STATUS_READ_ERROR    = 3;

  // Case set sizes
  localparam int MAX_COMMANDS = 512;
  localparam int PAGE_WORDS   = 512;
  localparam int REGION_WORDS = 32768;
  localparam longint unsigned ADDRESS_MASK = 64'h0000_0FFF_FFFF_FFFF;

  // Case set contents
  logic [127:0] command_words [MAX_COMMANDS + 1];
  logic [63:0]  region_words  [REGION_WORDS];
  logic [63:0]  page_words    [MAX_COMMANDS * PAGE_WORDS];
  int command_count;

  // Read channel settings shared with the memory model
  int memory_latency = 64;
  int memory_spread = 16;
  bit memory_worst_order = 0;
  int memory_order_window = 0;
  int memory_request_ready_percent = 100;
  int memory_gap_percent = 0;
  bit memory_error_all = 0;
  bit memory_error_blocks [longint unsigned];
  longint unsigned memory_alias [$];
  int memory_beats_returned = 0;
  int memory_error_beats = 0;
  int memory_discarded = 0;
  int memory_overtakes = 0;
  int memory_latency_max = 0;
  int memory_late_reads = 0;

  // Failure count and cycle stamp for messages
  int error_count = 0;
  longint core_cycle = 0;
  bit finished = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR cycle %0d: %s", core_cycle, message);
  endfunction

  // Stimulus random numbers, seeded from +seed so that both simulators draw the same sequence
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random_next() % 100) < percent;
  endfunction

  // Command fields
  function automatic int command_status(int index);
    return int'(command_words[index][1:0]);
  endfunction

  function automatic logic [3:0] command_raw(int index);
    return command_words[index][5:2];
  endfunction

  function automatic logic [47:0] command_offsets(int index);
    return command_words[index][53:6];
  endfunction

  function automatic int command_length(int index);
    return int'(command_words[index][66:54]);
  endfunction

  function automatic logic [27:0] command_slot(int index);
    return command_words[index][94:67];
  endfunction

  function automatic logic [31:0] command_host_page(int index);
    return command_words[index][126:95];
  endfunction

  function automatic int command_offset(int index, int chunk);
    logic [47:0] offsets = command_offsets(index);
    return int'(offsets[12 * chunk +: 12]);
  endfunction

  // Compressed bytes of a command as 32-byte blocks for a region base
  function automatic longint unsigned command_first_block(int index, longint unsigned base);
    longint unsigned start = (base + longint'(command_slot(index)) * 64 + command_offset(index, 0)) & ADDRESS_MASK;
    return start >> 5;
  endfunction

  function automatic longint unsigned command_last_block(int index, longint unsigned base);
    longint unsigned last = (base + longint'(command_slot(index)) * 64 + command_length(index) - 1) & ADDRESS_MASK;
    return last >> 5;
  endfunction

  // Block b lies in [first, last] with the address space wrapping at 2^44
  function automatic bit block_in_range(longint unsigned block, longint unsigned first, longint unsigned last);
    longint unsigned span = (last - first) & (ADDRESS_MASK >> 5);
    return ((block - first) & (ADDRESS_MASK >> 5)) <= span;
  endfunction

  // Expected 32 bytes of a page at a write offset
  function automatic logic [255:0] expected_block(int index, int offset);
    int word = index * PAGE_WORDS + offset * 4;
    return {page_words[word + 3], page_words[word + 2], page_words[word + 1], page_words[word]};
  endfunction

  // Pages built by the bench, appended to the loaded set
  function automatic void region_byte(int address, logic [7:0] value);
    region_words[address / 8][8 * (address % 8) +: 8] = value;
  endfunction

  function automatic void page_byte(int index, int address, logic [7:0] value);
    page_words[index * PAGE_WORDS + address / 8][8 * (address % 8) +: 8] = value;
  endfunction

  function automatic int add_command(logic [31:0] host_page, logic [27:0] slot, int length, logic [47:0] offsets, int status);
    int index = command_count;
    command_words[index] = {1'b0, host_page, slot, 13'(length), offsets, 4'h0, 2'(status)};
    command_count++;
    command_words[command_count] = '1;
    return index;
  endfunction

  // Write a literal or match extension and return the address after it
  function automatic int put_extension(int address, int count);
    while (count >= 255) begin
      region_byte(address, 8'hFF);
      address++;
      count -= 255;
    end
    region_byte(address, 8'(count));
    return address + 1;
  endfunction

  // Write a chunk of one 0xFF token, its literals and a match at the literal count's distance, and return the address after it
  function automatic int put_chunk(int address, int index, int chunk, int literals, int output_bytes);
    region_byte(address, 8'hFF);
    address = put_extension(address + 1, literals - 15);
    for (int j = 0; j < literals; j++) begin
      logic [7:0] value = {4'hF, 4'(j + 5 * chunk)};
      region_byte(address + j, value);
      for (int k = j; k < output_bytes; k += literals)
        page_byte(index, 1024 * chunk + k, value);
    end
    address += literals;
    region_byte(address, 8'(literals));
    region_byte(address + 1, 8'(literals >> 8));
    return put_extension(address + 2, output_bytes - literals - 19);
  endfunction

  // Frames are numbered by an odd multiplier, a bijection on 32 bits, so a frame maps back to its push number
  localparam logic [31:0] FRAME_MULTIPLIER = 32'h9E37_79B1;
  logic [31:0] frame_salt = 32'h0;

  function automatic logic [31:0] frame_multiplier_inverse();
    logic [31:0] x = FRAME_MULTIPLIER;
    for (int i = 0; i < 5; i++)
      x = x * (32'd2 - FRAME_MULTIPLIER * x);
    return x;
  endfunction

  function automatic logic [31:0] frame_number(int push);
    return (32'(push) * FRAME_MULTIPLIER) ^ frame_salt;
  endfunction

  function automatic longint frame_push_index(logic [31:0] frame);
    logic [31:0] push = (frame ^ frame_salt) * frame_multiplier_inverse();
    return longint'(push);
  endfunction

endpackage
