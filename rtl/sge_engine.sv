// Enumeration engine

module sge_engine
  import sge_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_enable,

  // Next-vector fill
  input  logic                     fill,
  input  logic [RULES-1:0]         fill_vector,
  input  logic [SEQUENCE_BITS-1:0] fill_sequence,
  input  logic [TAG_BITS-1:0]      fill_tag,
  input  logic [1:0]               fill_set,
  input  logic                     fill_disabled,
  output logic                     idle,
  output logic                     next_full,

  // Action and counter access
  input  logic                     access_valid,
  output logic                     access_ready,
  input  logic [1:0]               access_kind,
  input  logic [7:0]               access_address,
  input  logic [63:0]              access_data,
  output logic                     response_valid,
  output logic [63:0]              response_data,

  // Verdict
  output logic                     done,
  output logic [1:0]               done_set,
  output logic [SEQUENCE_BITS-1:0] done_sequence,
  output logic [VERDICT_BITS-1:0]  done_verdict
);

  localparam int INDEX_BITS = $clog2(COUNTERS);
  localparam int STALL_WAIT = 16;
  localparam logic [4:0] COUNT_LIMIT = 5'd31;

  // Hold the next lookup
  logic                     next_clk;
  logic [RULES-1:0]         next_vector;
  logic [SEQUENCE_BITS-1:0] next_sequence;
  logic [TAG_BITS-1:0]      next_tag;
  logic [1:0]               next_set;
  logic                     next_disabled;

  sge_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (fill),
    .test_enable (scan_enable),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_vector <= fill_vector;
    next_sequence <= fill_sequence;
    next_tag <= fill_tag;
    next_set <= fill_set;
    next_disabled <= fill_disabled;
  end

  // Walk the pending rules
  logic [RULES-1:0]     pending;
  logic [RULES-1:0]     rule_select;
  logic [RULE_BITS-1:0] rule_index;
  logic                 pending_empty;
  logic                 pending_multiple;
  logic                 stall;
  logic                 load;
  logic                 load_select;
  logic [RULES-1:0]     load_vector;

  // Hold the walk for one cycle on a stall. The flag comes from a flop and only masks the group select.
  sge_find_first u_find_first (
    .enable   (!stall),
    .bits     (pending),
    .empty    (pending_empty),
    .multiple (pending_multiple),
    .lowest   (rule_select),
    .index    (rule_index)
  );

  assign load = pending_empty & next_full;

  // Clear the pending register on reset through the load multiplexer, to keep the loop free of extra gates.
  assign load_select = load | !rst_n;
  assign load_vector = next_vector & {RULES{rst_n}};

  always_ff @(posedge clk) begin
    pending <= load_select ? load_vector : (pending & ~rule_select);
  end

  // Track the next-vector register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_full <= 1'b0;
    end else if (fill) begin
      next_full <= 1'b1;
    end else if (load) begin
      next_full <= 1'b0;
    end
  end

  // Predict whether the pending register is empty after this edge, so that the dispatcher reads a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else if (load) begin
      idle <= ~|next_vector;
    end else begin
      idle <= pending_empty | (!pending_multiple && !stall);
    end
  end

  // Hold the lookup being walked
  logic                     active;
  logic                     finish;
  logic [SEQUENCE_BITS-1:0] current_sequence;
  logic [TAG_BITS-1:0]      current_tag;
  logic [1:0]               current_set;
  logic                     current_disabled;

  always_ff @(posedge clk) begin
    if (load) begin
      current_sequence <= next_sequence;
      current_tag <= next_tag;
      current_set <= next_set;
      current_disabled <= next_disabled;
    end
  end

  assign finish = active & pending_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= load | (active & !pending_empty);
    end
  end

  // Open a slot for configuration access
  logic       running;
  logic       outstanding;
  logic       free_slot;
  logic       access_accept;
  logic       access_action;
  logic       access_counter;
  logic       access_waiting;
  logic [3:0] wait_count;
  logic       rule_valid;

  // Take a read or a write in the engine's own free slot
  assign free_slot = pending_empty | stall;
  assign rule_valid = !free_slot;
  assign access_ready = running & !outstanding & free_slot;
  assign access_accept = access_valid & access_ready;
  assign access_action = access_kind == ACCESS_ACTION_READ || access_kind == ACCESS_ACTION_WRITE;
  assign access_counter = access_kind == ACCESS_COUNTER_READ || access_kind == ACCESS_COUNTER_WRITE;
  assign access_waiting = access_valid & running & !outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Force a free slot after 16 waiting cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      stall <= 1'b0;
    end else begin
      if (access_waiting && !free_slot) begin
        wait_count <= wait_count + 4'd1;
      end else begin
        wait_count <= '0;
      end
      stall <= access_waiting && !free_slot && wait_count == 4'(STALL_WAIT - 1);
    end
  end

  // Finish a write that a core reset cut
  // Each engine takes a write in its own slot, so a core reset can find it
  // done in some engines and not in others. An engine that has not finished
  // it writes it on the edge after the reset, from the address and data that
  // the configuration unit still holds, and the write then takes effect in
  // every engine.
  logic access_unfinished;
  logic cut_action;
  logic cut_counter;

  assign access_unfinished = !rst_n && (access_valid || outstanding);

  always_ff @(posedge clk) begin
    cut_action <= access_unfinished && access_kind == ACCESS_ACTION_WRITE;
    cut_counter <= access_unfinished && access_kind == ACCESS_COUNTER_WRITE;
  end

  // Read the action of each rule
  logic        action_enable;
  logic        action_write;
  logic [7:0]  action_address;
  logic [63:0] action_word;

  assign action_enable = rule_valid | (access_accept & access_action) | cut_action;
  assign action_write = (access_accept & (access_kind == ACCESS_ACTION_WRITE)) | cut_action;
  assign action_address = rule_valid ? rule_index : access_address;

  sge_ram_256x64 u_action (
    .clk        (clk),
    .enable     (action_enable),
    .write      (action_write),
    .address    (action_address),
    .write_data (access_data),
    .read_data  (action_word)
  );

  // Register the read slot
  logic                    read_rule_valid;
  logic [RULE_BITS-1:0]    read_rule;
  logic [1:0]              read_set;
  logic                    read_access_action;
  logic                    read_access_counter;
  logic [1:0]              read_access_kind;
  logic [INDEX_BITS-1:0]   read_access_address;
  logic [COUNTER_BITS-1:0] read_access_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_rule_valid <= 1'b0;
      read_access_action <= 1'b0;
      read_access_counter <= 1'b0;
    end else begin
      read_rule_valid <= rule_valid;
      read_access_action <= access_accept & access_action;
      read_access_counter <= access_accept & access_counter;
    end
  end

  always_ff @(posedge clk) begin
    read_rule <= rule_index;
    read_set <= current_set;
  end

  always_ff @(posedge clk) begin
    if (access_accept) begin
      read_access_kind <= access_kind;
      read_access_address <= access_address;
      read_access_value <= access_data[COUNTER_BITS-1:0];
    end
  end

  // Select the action of the lookup's set
  logic                  action_deny;
  logic                  action_log;
  logic                  action_count;
  logic [INDEX_BITS-1:0] action_counter;

  assign action_deny = action_word[ACTION_BITS*read_set + ACTION_DENY];
  assign action_log = action_word[ACTION_BITS*read_set + ACTION_LOG];
  assign action_count = action_word[ACTION_BITS*read_set + ACTION_COUNT];
  assign action_counter = action_word[ACTION_BITS*read_set + ACTION_COUNTER_LSB +: INDEX_BITS];

  // Accumulate the verdict
  logic                 match_deny;
  logic [4:0]           match_count;
  logic [2:0]           log_count;
  logic [RULE_BITS-1:0] log_rule [LOG_KEEP];

  always_ff @(posedge clk) begin
    if (!rst_n || done) begin
      match_deny <= 1'b0;
      match_count <= '0;
      log_count <= '0;
    end else if (read_rule_valid) begin
      match_deny <= match_deny | action_deny;
      if (match_count != COUNT_LIMIT) begin
        match_count <= match_count + 5'd1;
      end
      if (action_log && log_count != 3'(LOG_KEEP)) begin
        log_count <= log_count + 3'd1;
      end
    end
  end

  for (genvar slot = 0; slot < LOG_KEEP; slot++) begin : g_log
    logic                 log_clk;
    logic [RULE_BITS-1:0] stored_rule;

    sge_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_rule_valid & action_log & (log_count == 3'(slot))),
      .test_enable (scan_enable),
      .gated_clk   (log_clk)
    );

    always_ff @(posedge log_clk) begin
      stored_rule <= read_rule;
    end

    assign log_rule[slot] = stored_rule;
  end

  // Flag the finished lookup
  logic done_disabled;
  logic [TAG_BITS-1:0] done_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      done_sequence <= current_sequence;
      done_tag <= current_tag;
      done_set <= current_set;
      done_disabled <= current_disabled;
    end
  end

  // Compose the verdict word
  logic [1:0]                    done_code;
  logic [LOG_KEEP*RULE_BITS-1:0] done_logged;

  always_comb begin
    if (done_disabled) begin
      done_code = CODE_DISABLED;
    end else if (match_deny) begin
      done_code = CODE_DENY;
    end else if (match_count != '0) begin
      done_code = CODE_ALLOW;
    end else begin
      done_code = CODE_NO_MATCH;
    end
    for (int slot = 0; slot < LOG_KEEP; slot++) begin
      done_logged[RULE_BITS*slot +: RULE_BITS] = (log_count > 3'(slot)) ? log_rule[slot] : '0;
    end
  end

  assign done_verdict = {match_count, done_logged, log_count, done_code, done_tag};

  // Start a counter operation
  logic                  operation_increment;
  logic                  operation_read;
  logic                  operation_write;
  logic                  operation_valid;
  logic [INDEX_BITS-1:0] operation_index;

  assign operation_increment = read_rule_valid & action_count;
  assign operation_read = read_access_counter & (read_access_kind == ACCESS_COUNTER_READ);
  assign operation_write = read_access_counter & (read_access_kind == ACCESS_COUNTER_WRITE);
  assign operation_valid = operation_increment | operation_read | operation_write;
  assign operation_index = read_access_counter ? read_access_address : action_counter;

  // Read and write the counter bank
  logic [63:0]             counter_word;
  logic                    bank_write;
  logic [INDEX_BITS-1:0]   bank_index;
  logic [COUNTER_BITS-1:0] bank_value;
  logic [63:0]             bank_mask;
  logic [63:0]             bank_data;
  logic                    stage1_valid;
  logic                    stage1_read;
  logic                    stage1_write;
  logic [INDEX_BITS-1:0]   stage1_index;
  logic [COUNTER_BITS-1:0] stage1_value;
  logic                    stage2_valid;
  logic                    stage2_read;
  logic                    stage2_write;
  logic [INDEX_BITS-1:0]   stage2_index;
  logic [COUNTER_BITS-1:0] stage2_value;
  logic [COUNTER_BITS-1:0] stage2_result;
  logic                    stage3_valid;
  logic [INDEX_BITS-1:0]   stage3_index;
  logic [COUNTER_BITS-1:0] stage3_result;

  sge_regfile_128x64 u_counter (
    .clk           (clk),
    .read_enable   (operation_increment | operation_read),
    .read_address  (operation_index[INDEX_BITS-1:1]),
    .read_data     (counter_word),
    .write_enable  (bank_write | cut_counter),
    .write_address (bank_index[INDEX_BITS-1:1]),
    .write_mask    (bank_mask),
    .write_data    (bank_data)
  );

  // Read the bank in stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= operation_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_read <= operation_read;
    stage1_write <= operation_write;
    stage1_index <= operation_index;
    stage1_value <= read_access_value;
  end

  // Forward updates that the bank read missed
  logic                    forward_stage2;
  logic                    forward_stage3;
  logic [COUNTER_BITS-1:0] stage1_stored;
  logic [COUNTER_BITS-1:0] stage1_current;

  assign forward_stage2 = stage2_valid & !stage2_read & (stage2_index == stage1_index);
  assign forward_stage3 = stage3_valid & (stage3_index == stage1_index);
  assign stage1_stored = stage1_index[0] ? counter_word[COUNTER_BITS +: COUNTER_BITS] : counter_word[0 +: COUNTER_BITS];
  assign stage1_current = forward_stage2 ? stage2_result : (forward_stage3 ? stage3_result : stage1_stored);

  // Increment or replace in stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_read <= stage1_read;
    stage2_write <= stage1_write;
    stage2_index <= stage1_index;
    stage2_value <= stage1_write ? stage1_value : stage1_current;
  end

  assign stage2_result = stage2_write ? stage2_value : stage2_value + 1'b1;

  // Mask the write to the counter's half of the word, because the other counter can be in flight.
  assign bank_write = stage2_valid & !stage2_read;
  assign bank_index = cut_counter ? access_address : stage2_index;
  assign bank_value = cut_counter ? access_data[COUNTER_BITS-1:0] : stage2_result;
  assign bank_mask = bank_index[0] ? {{COUNTER_BITS{1'b1}}, {COUNTER_BITS{1'b0}}} : {{COUNTER_BITS{1'b0}}, {COUNTER_BITS{1'b1}}};
  assign bank_data = {bank_value, bank_value};

  // Keep the last written value, because a read on the edge of a write returns the old word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= bank_write;
    end
  end

  always_ff @(posedge clk) begin
    stage3_index <= stage2_index;
    stage3_result <= stage2_result;
  end

  // Answer the access
  logic response_next;

  assign response_next = read_access_action | (stage2_valid & (stage2_read | stage2_write));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      response_valid <= response_next;
      outstanding <= access_accept | (outstanding & !response_next);
    end
  end

  always_ff @(posedge clk) begin
    if (read_access_action) begin
      response_data <= (read_access_kind == ACCESS_ACTION_READ) ? action_word : '0;
    end else begin
      response_data <= stage2_read ? 64'(stage2_value) : '0;
    end
  end

endmodule
