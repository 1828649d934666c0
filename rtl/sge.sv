// Salzwedel-SGE top level

module sge
  import sge_pkg::*;
(
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Request
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [79:0] request_data,

  // Verdict
  output logic        verdict_valid,
  input  logic        verdict_ready,
  output logic [63:0] verdict_data,

  // AHB-Lite slave
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Scan
  input  logic        scan_enable,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Front-end interfaces
  logic                             key_valid;
  logic                             key_ready;
  logic [1:0]                       key_set;
  logic [SETS-1:0]                  key_set_select;
  logic [31:0]                      key_address;
  logic [15:0]                      key_port;
  logic [7:0]                       key_protocol;
  logic [TAG_BITS-1:0]              key_tag;
  logic [SEQUENCE_BITS-1:0]         key_sequence;
  logic                             key_enabled;
  logic                             interval_valid;
  logic                             interval_ready;
  logic [1:0]                       interval_set;
  logic [5:0]                       address_interval;
  logic [5:0]                       port_interval;
  logic [3:0]                       protocol_index;
  logic [TAG_BITS-1:0]              interval_tag;
  logic [SEQUENCE_BITS-1:0]         interval_sequence;
  logic                             interval_enabled;

  // Lookups to the dispatcher
  logic                             lookup_valid;
  logic                             lookup_ready;
  logic [SEQUENCE_BITS-1:0]         lookup_sequence;
  logic [TAG_BITS-1:0]              lookup_tag;
  logic [1:0]                       lookup_set;
  logic                             lookup_enabled;
  logic [RULES-1:0]                 lookup_address_vector;
  logic [RULES-1:0]                 lookup_port_vector;
  logic [RULES-1:0]                 lookup_protocol_vector;

  // Engine fill, verdicts and credits
  logic [ENGINES-1:0]               engine_idle;
  logic [ENGINES-1:0]               engine_next_full;
  logic [ENGINES-1:0]               engine_fill;
  logic [RULES-1:0]                 fill_vector;
  logic [SEQUENCE_BITS-1:0]         fill_sequence;
  logic [TAG_BITS-1:0]              fill_tag;
  logic [1:0]                       fill_set;
  logic                             fill_disabled;
  logic [ENGINES-1:0]               engine_done;
  logic [2*ENGINES-1:0]             engine_done_set;
  logic [SEQUENCE_BITS*ENGINES-1:0] engine_done_sequence;
  logic [VERDICT_BITS*ENGINES-1:0]  engine_done_verdict;
  logic                             verdict_taken;

  // Configuration
  logic [SETS-1:0]                  set_enable;
  logic [SETS-1:0]                  set_busy;
  logic                             address_upper_write;
  logic                             port_upper_write;
  logic                             protocol_write;
  logic [1:0]                       table_set;
  logic [3:0]                       table_entry;
  logic [31:0]                      table_write_data;
  logic [31:0]                      address_upper_read_data;
  logic [15:0]                      port_upper_read_data;
  logic [8:0]                       protocol_read_data;
  logic                             address_lower_access;
  logic                             port_lower_access;
  logic                             address_vector_access;
  logic                             port_vector_access;
  logic                             protocol_vector_access;
  logic                             memory_write;
  logic [7:0]                       memory_word;
  logic [2:0]                       memory_slice;
  logic [RULES-1:0]                 memory_write_data;
  logic [31:0]                      lower_read_data;
  logic [31:0]                      vector_read_data;
  logic [ENGINES-1:0]               engine_access_valid;
  logic [ENGINES-1:0]               engine_access_ready;
  logic [1:0]                       engine_access_kind;
  logic [7:0]                       engine_access_address;
  logic [64*ENGINES-1:0]            engine_access_data;
  logic [ENGINES-1:0]               engine_response_valid;
  logic [64*ENGINES-1:0]            engine_response_data;

  // Handshake between the clocks
  logic                             handshake_request;
  logic                             handshake_flush;
  logic                             handshake_tag;
  logic [15:2]                      handshake_address;
  logic                             handshake_write;
  logic [31:0]                      handshake_write_data;
  logic [1:0]                       handshake_acknowledge;
  logic                             handshake_not_ready;
  logic                             handshake_not_ready_acknowledge;
  logic [31:0]                      handshake_read_data;
  logic                             access_start;
  logic [15:2]                      access_address;
  logic                             access_write;
  logic [31:0]                      access_write_data;
  logic                             access_done;
  logic [31:0]                      access_read_data;

  // Request register
  sge_request u_request (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_enable          (scan_enable),
    .request_valid        (request_valid),
    .request_ready        (request_ready),
    .request_data         (request_data),
    .key_valid            (key_valid),
    .key_ready            (key_ready),
    .key_set              (key_set),
    .key_set_select       (key_set_select),
    .key_address          (key_address),
    .key_port             (key_port),
    .key_protocol         (key_protocol),
    .key_tag              (key_tag),
    .key_sequence         (key_sequence),
    .key_enabled          (key_enabled),
    .set_enable           (set_enable),
    .set_busy             (set_busy),
    .verdict_taken        (verdict_taken),
    .engine_done          (engine_done),
    .engine_done_set      (engine_done_set),
    .engine_done_sequence (engine_done_sequence)
  );

  // Interval search
  sge_search u_search (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_enable             (scan_enable),
    .key_valid               (key_valid),
    .key_ready               (key_ready),
    .key_set                 (key_set),
    .key_set_select          (key_set_select),
    .key_address             (key_address),
    .key_port                (key_port),
    .key_protocol            (key_protocol),
    .key_tag                 (key_tag),
    .key_sequence            (key_sequence),
    .key_enabled             (key_enabled),
    .interval_valid          (interval_valid),
    .interval_ready          (interval_ready),
    .interval_set            (interval_set),
    .address_interval        (address_interval),
    .port_interval           (port_interval),
    .protocol_index          (protocol_index),
    .interval_tag            (interval_tag),
    .interval_sequence       (interval_sequence),
    .interval_enabled        (interval_enabled),
    .address_upper_write     (address_upper_write),
    .port_upper_write        (port_upper_write),
    .protocol_write          (protocol_write),
    .table_set               (table_set),
    .table_entry             (table_entry),
    .table_write_data        (table_write_data),
    .address_upper_read_data (address_upper_read_data),
    .port_upper_read_data    (port_upper_read_data),
    .protocol_read_data      (protocol_read_data),
    .address_lower_access    (address_lower_access),
    .port_lower_access       (port_lower_access),
    .lower_write             (memory_write),
    .lower_word              (memory_word[5:0]),
    .lower_slice             (memory_slice),
    .lower_write_data        (memory_write_data),
    .lower_read_data         (lower_read_data)
  );

  // Rule vectors
  sge_vectors u_vectors (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_enable            (scan_enable),
    .interval_valid         (interval_valid),
    .interval_ready         (interval_ready),
    .interval_set           (interval_set),
    .address_interval       (address_interval),
    .port_interval          (port_interval),
    .protocol_index         (protocol_index),
    .interval_tag           (interval_tag),
    .interval_sequence      (interval_sequence),
    .interval_enabled       (interval_enabled),
    .lookup_valid           (lookup_valid),
    .lookup_ready           (lookup_ready),
    .lookup_sequence        (lookup_sequence),
    .lookup_tag             (lookup_tag),
    .lookup_set             (lookup_set),
    .lookup_enabled         (lookup_enabled),
    .lookup_address_vector  (lookup_address_vector),
    .lookup_port_vector     (lookup_port_vector),
    .lookup_protocol_vector (lookup_protocol_vector),
    .address_vector_access  (address_vector_access),
    .port_vector_access     (port_vector_access),
    .protocol_vector_access (protocol_vector_access),
    .vector_write           (memory_write),
    .vector_word            (memory_word),
    .vector_slice           (memory_slice),
    .vector_write_data      (memory_write_data),
    .vector_read_data       (vector_read_data)
  );

  // Dispatcher
  sge_dispatch u_dispatch (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_enable            (scan_enable),
    .lookup_valid           (lookup_valid),
    .lookup_ready           (lookup_ready),
    .lookup_sequence        (lookup_sequence),
    .lookup_tag             (lookup_tag),
    .lookup_set             (lookup_set),
    .lookup_enabled         (lookup_enabled),
    .lookup_address_vector  (lookup_address_vector),
    .lookup_port_vector     (lookup_port_vector),
    .lookup_protocol_vector (lookup_protocol_vector),
    .engine_idle            (engine_idle),
    .engine_next_full       (engine_next_full),
    .engine_fill            (engine_fill),
    .fill_vector            (fill_vector),
    .fill_sequence          (fill_sequence),
    .fill_tag               (fill_tag),
    .fill_set               (fill_set),
    .fill_disabled          (fill_disabled)
  );

  // Engines
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    sge_engine u_engine (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_enable    (scan_enable),
      .fill           (engine_fill[e]),
      .fill_vector    (fill_vector),
      .fill_sequence  (fill_sequence),
      .fill_tag       (fill_tag),
      .fill_set       (fill_set),
      .fill_disabled  (fill_disabled),
      .idle           (engine_idle[e]),
      .next_full      (engine_next_full[e]),
      .access_valid   (engine_access_valid[e]),
      .access_ready   (engine_access_ready[e]),
      .access_kind    (engine_access_kind),
      .access_address (engine_access_address),
      .access_data    (engine_access_data[64*e +: 64]),
      .response_valid (engine_response_valid[e]),
      .response_data  (engine_response_data[64*e +: 64]),
      .done           (engine_done[e]),
      .done_set       (engine_done_set[2*e +: 2]),
      .done_sequence  (engine_done_sequence[SEQUENCE_BITS*e +: SEQUENCE_BITS]),
      .done_verdict   (engine_done_verdict[VERDICT_BITS*e +: VERDICT_BITS])
    );
  end

  // Reorder buffer and verdict port
  sge_reorder u_reorder (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_enable          (scan_enable),
    .engine_done          (engine_done),
    .engine_done_sequence (engine_done_sequence),
    .engine_done_verdict  (engine_done_verdict),
    .verdict_valid        (verdict_valid),
    .verdict_ready        (verdict_ready),
    .verdict_data         (verdict_data),
    .verdict_taken        (verdict_taken)
  );

  // Register the core reset before it crosses to the AHB-Lite side. The
  // crossing then starts at a core register, and its bound of one core period
  // no longer has to hold the reset port's input budget as well.
  logic core_reset_crossing;

  always_ff @(posedge clk) begin
    core_reset_crossing <= rst_n;
  end

  // AHB-Lite slave
  sge_ahb u_ahb (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .scan_enable           (scan_enable),
    .hsel                  (hsel),
    .haddr                 (haddr),
    .htrans                (htrans),
    .hwrite                (hwrite),
    .hsize                 (hsize),
    .hwdata                (hwdata),
    .hready                (hready),
    .hreadyout             (hreadyout),
    .hresp                 (hresp),
    .hrdata                (hrdata),
    .core_rst_n            (core_reset_crossing),
    .core_not_ready        (handshake_not_ready),
    .not_ready_acknowledge (handshake_not_ready_acknowledge),
    .request               (handshake_request),
    .request_flush         (handshake_flush),
    .request_tag           (handshake_tag),
    .request_address       (handshake_address),
    .request_write         (handshake_write),
    .request_data          (handshake_write_data),
    .acknowledge           (handshake_acknowledge),
    .acknowledge_data      (handshake_read_data)
  );

  // Core side of the handshake
  sge_handshake u_handshake (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_enable           (scan_enable),
    .request               (handshake_request),
    .request_flush         (handshake_flush),
    .request_tag           (handshake_tag),
    .request_address       (handshake_address),
    .request_write         (handshake_write),
    .request_data          (handshake_write_data),
    .acknowledge           (handshake_acknowledge),
    .acknowledge_data      (handshake_read_data),
    .not_ready             (handshake_not_ready),
    .not_ready_acknowledge (handshake_not_ready_acknowledge),
    .access_start          (access_start),
    .access_address        (access_address),
    .access_write          (access_write),
    .access_write_data     (access_write_data),
    .access_done           (access_done),
    .access_read_data      (access_read_data)
  );

  // Configuration registers
  sge_config u_config (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_enable             (scan_enable),
    .access_start            (access_start),
    .access_address          (access_address),
    .access_write            (access_write),
    .access_write_data       (access_write_data),
    .access_done             (access_done),
    .access_read_data        (access_read_data),
    .set_enable              (set_enable),
    .set_busy                (set_busy),
    .address_upper_write     (address_upper_write),
    .port_upper_write        (port_upper_write),
    .protocol_write          (protocol_write),
    .table_set               (table_set),
    .table_entry             (table_entry),
    .table_write_data        (table_write_data),
    .address_upper_read_data (address_upper_read_data),
    .port_upper_read_data    (port_upper_read_data),
    .protocol_read_data      (protocol_read_data),
    .address_lower_access    (address_lower_access),
    .port_lower_access       (port_lower_access),
    .address_vector_access   (address_vector_access),
    .port_vector_access      (port_vector_access),
    .protocol_vector_access  (protocol_vector_access),
    .memory_write            (memory_write),
    .memory_word             (memory_word),
    .memory_slice            (memory_slice),
    .memory_write_data       (memory_write_data),
    .lower_read_data         (lower_read_data),
    .vector_read_data        (vector_read_data),
    .engine_access_valid     (engine_access_valid),
    .engine_access_ready     (engine_access_ready),
    .engine_access_kind      (engine_access_kind),
    .engine_access_address   (engine_access_address),
    .engine_access_data      (engine_access_data),
    .engine_response_valid   (engine_response_valid),
    .engine_response_data    (engine_response_data)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
