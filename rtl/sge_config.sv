// Configuration registers and table access

module sge_config
  import sge_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_enable,

  // Transfers from the handshake
  input  logic                        access_start,
  input  logic [15:2]                 access_address,
  input  logic                        access_write,
  input  logic [31:0]                 access_write_data,
  output logic                        access_done,
  output logic [31:0]                 access_read_data,

  // Set enables and busy flags
  output logic [SETS-1:0]             set_enable,
  input  logic [SETS-1:0]             set_busy,

  // Upper boundaries and protocol entries
  output logic                        address_upper_write,
  output logic                        port_upper_write,
  output logic                        protocol_write,
  output logic [1:0]                  table_set,
  output logic [3:0]                  table_entry,
  output logic [31:0]                 table_write_data,
  input  logic [31:0]                 address_upper_read_data,
  input  logic [15:0]                 port_upper_read_data,
  input  logic [8:0]                  protocol_read_data,

  // Front-end memories
  output logic                        address_lower_access,
  output logic                        port_lower_access,
  output logic                        address_vector_access,
  output logic                        port_vector_access,
  output logic                        protocol_vector_access,
  output logic                        memory_write,
  output logic [7:0]                  memory_word,
  output logic [2:0]                  memory_slice,
  output logic [RULES-1:0]            memory_write_data,
  input  logic [31:0]                 lower_read_data,
  input  logic [31:0]                 vector_read_data,

  // Engine action and counter access
  output logic [ENGINES-1:0]          engine_access_valid,
  input  logic [ENGINES-1:0]          engine_access_ready,
  output logic [1:0]                  engine_access_kind,
  output logic [7:0]                  engine_access_address,
  output logic [64*ENGINES-1:0]       engine_access_data,
  input  logic [ENGINES-1:0]          engine_response_valid,
  input  logic [64*ENGINES-1:0]       engine_response_data
);

  localparam int STAGING_SLICES = 7;
  localparam logic [7:0] REVISION = 8'd1;

  typedef enum logic [2:0] {
    IDLE,
    LOCAL,
    LOCAL_READ,
    MEMORY,
    MEMORY_READ,
    ENGINE,
    ENGINE_SUM
  } state_t;

  // Decode the register and table address
  logic is_info;
  logic is_set_enable;
  logic is_set_busy;
  logic is_address_upper;
  logic is_port_upper;
  logic is_protocol;
  logic is_address_lower;
  logic is_port_lower;
  logic is_protocol_vector;
  logic is_address_vector;
  logic is_port_vector;
  logic is_action;
  logic is_counter;
  logic is_wide;
  logic highest_slice;
  logic front_memory;
  logic engine_target;

  assign is_info = access_address[15:2] == 14'h0000;
  assign is_set_enable = access_address[15:2] == 14'h0001;
  assign is_set_busy = access_address[15:2] == 14'h0002;
  assign is_address_upper = access_address[15:7] == 9'h002;
  assign is_port_upper = access_address[15:6] == 10'h008;
  assign is_protocol = access_address[15:8] == 8'h03;
  assign is_address_lower = access_address[15:11] == 5'h01;
  assign is_port_lower = access_address[15:11] == 5'h02;
  assign is_protocol_vector = access_address[15:11] == 5'h03;
  assign is_address_vector = access_address[15:13] == 3'h1;
  assign is_port_vector = access_address[15:13] == 3'h2;
  assign is_action = access_address[15:11] == 5'h0c;
  assign is_counter = access_address[15:10] == 6'h1a;

  assign is_wide = is_address_lower || is_port_lower || is_protocol_vector || is_address_vector || is_port_vector;
  assign highest_slice = is_action ? access_address[2] : access_address[4:2] == 3'd7;
  assign front_memory = is_wide && (!access_write || highest_slice);
  assign engine_target = is_counter || (is_action && (!access_write || highest_slice));

  // Step through the access
  state_t             state;
  logic               local_write;
  logic [ENGINES-1:0] engine_pending;
  logic [31:0]        engine_result;
  logic [31:0]        local_read_data;

  assign local_write = state == LOCAL && access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      access_done <= 1'b0;
      address_lower_access <= 1'b0;
      port_lower_access <= 1'b0;
      address_vector_access <= 1'b0;
      port_vector_access <= 1'b0;
      protocol_vector_access <= 1'b0;
      engine_access_valid <= '0;
      engine_pending <= '0;
    end else begin
      access_done <= 1'b0;
      address_lower_access <= 1'b0;
      port_lower_access <= 1'b0;
      address_vector_access <= 1'b0;
      port_vector_access <= 1'b0;
      protocol_vector_access <= 1'b0;
      engine_access_valid <= engine_access_valid & ~engine_access_ready;
      engine_pending <= engine_pending & ~engine_response_valid;
      case (state)
        IDLE: begin
          if (access_start) begin
            if (front_memory) begin
              state <= MEMORY;
              address_lower_access <= is_address_lower;
              port_lower_access <= is_port_lower;
              address_vector_access <= is_address_vector;
              port_vector_access <= is_port_vector;
              protocol_vector_access <= is_protocol_vector;
            end else if (engine_target) begin
              state <= ENGINE;
              if (is_action && !access_write) begin
                engine_access_valid <= ENGINES'(1);
                engine_pending <= ENGINES'(1);
              end else begin
                engine_access_valid <= '1;
                engine_pending <= '1;
              end
            end else begin
              state <= LOCAL;
            end
          end
        end
        LOCAL: begin
          state <= LOCAL_READ;
        end
        LOCAL_READ: begin
          state <= IDLE;
          access_done <= 1'b1;
        end
        MEMORY: begin
          if (access_write) begin
            state <= IDLE;
            access_done <= 1'b1;
          end else begin
            state <= MEMORY_READ;
          end
        end
        MEMORY_READ: begin
          state <= IDLE;
          access_done <= 1'b1;
        end
        ENGINE: begin
          if (engine_access_valid == '0 && engine_pending == '0) begin
            state <= ENGINE_SUM;
          end
        end
        ENGINE_SUM: begin
          state <= IDLE;
          access_done <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Register the read data with the done pulse
  always_comb begin
    local_read_data = '0;
    if (is_info) begin
      local_read_data = {16'd0, REVISION, 4'd0, 4'(ENGINES)};
    end else if (is_set_enable) begin
      local_read_data = 32'(set_enable);
    end else if (is_set_busy) begin
      local_read_data = 32'(set_busy);
    end else if (is_address_upper) begin
      local_read_data = address_upper_read_data;
    end else if (is_port_upper) begin
      local_read_data = 32'(port_upper_read_data);
    end else if (is_protocol) begin
      local_read_data = 32'(protocol_read_data);
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      LOCAL_READ: begin
        access_read_data <= local_read_data;
      end
      MEMORY_READ: begin
        access_read_data <= (is_address_lower || is_port_lower) ? lower_read_data : vector_read_data;
      end
      ENGINE_SUM: begin
        access_read_data <= engine_result;
      end
      default: begin
        access_read_data <= '0;
      end
    endcase
  end

  // Write the set enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_enable <= '0;
    end else if (local_write && is_set_enable) begin
      set_enable <= access_write_data[SETS-1:0];
    end
  end

  // Address the upper boundaries and protocol entries
  assign address_upper_write = local_write && is_address_upper;
  assign port_upper_write = local_write && is_port_upper;
  assign protocol_write = local_write && is_protocol;
  assign table_write_data = access_write_data;

  // Register the table index, so the table read multiplexer in the search
  // gets a whole cycle
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      if (is_address_upper) begin
        table_set <= access_address[6:5];
        table_entry <= {1'b0, access_address[4:2]};
      end else if (is_port_upper) begin
        table_set <= access_address[5:4];
        table_entry <= {2'b00, access_address[3:2]};
      end else begin
        table_set <= access_address[7:6];
        table_entry <= access_address[5:2];
      end
    end
  end

  // Fill the staging slices below the highest one
  logic [32*STAGING_SLICES-1:0] staging;
  logic [2:0]                   staging_slice;
  logic                         staging_write;

  assign staging_slice = is_action ? 3'd0 : access_address[4:2];
  assign staging_write = local_write && (is_wide || is_action) && !highest_slice;

  for (genvar slice = 0; slice < STAGING_SLICES; slice++) begin : g_staging
    logic        slice_clk;
    logic [31:0] value;

    sge_clock_gate u_gate (
      .clk         (clk),
      .enable      (staging_write && staging_slice == 3'(slice)),
      .test_enable (scan_enable),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      value <= access_write_data;
    end

    assign staging[32*slice +: 32] = value;
  end

  // Address the front-end memories
  assign memory_write = access_write;
  assign memory_word = access_address[12:5];
  assign memory_slice = access_address[4:2];
  assign memory_write_data = {access_write_data, staging};

  // Address the engines
  always_comb begin
    if (is_counter) begin
      engine_access_kind = access_write ? ACCESS_COUNTER_WRITE : ACCESS_COUNTER_READ;
      engine_access_address = access_address[9:2];
    end else begin
      engine_access_kind = access_write ? ACCESS_ACTION_WRITE : ACCESS_ACTION_READ;
      engine_access_address = access_address[10:3];
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (!is_counter) begin
        engine_access_data[64*engine +: 64] = {access_write_data, staging[31:0]};
      end else if (engine == 0) begin
        engine_access_data[64*engine +: 64] = {32'd0, access_write_data};
      end else begin
        engine_access_data[64*engine +: 64] = '0;
      end
    end
  end

  // Capture each engine's response, then sum the counters or take the
  // action slice from engine 0
  logic [31:0] engine_slice [ENGINES];

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (engine_response_valid[engine]) begin
        if (is_action && access_address[2]) begin
          engine_slice[engine] <= engine_response_data[64*engine+32 +: 32];
        end else begin
          engine_slice[engine] <= engine_response_data[64*engine +: 32];
        end
      end
    end
  end

  // Add the low halves while the engine state waits and the high halves in
  // the next cycle. A 32-bit sum across the engines does not fit in one cycle
  // after mapping, and a counter read is not urgent.
  localparam int CARRY_BITS = $clog2(ENGINES) + 1;

  logic [15+CARRY_BITS:0] low_sum;
  logic [15:0]            low_half;
  logic [CARRY_BITS-1:0]  low_carry;
  logic [15:0]            high_half;

  always_comb begin
    low_sum = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      low_sum = low_sum + (16 + CARRY_BITS)'(engine_slice[engine][15:0]);
    end
  end

  always_ff @(posedge clk) begin
    {low_carry, low_half} <= low_sum;
  end

  always_comb begin
    high_half = 16'(low_carry);
    for (int engine = 0; engine < ENGINES; engine++) begin
      high_half = high_half + engine_slice[engine][31:16];
    end
    engine_result = is_action ? engine_slice[0] : {high_half, low_half};
  end

endmodule
