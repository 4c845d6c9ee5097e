// Search core

module scone_core #(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic         clk,
  input  logic         port_reset,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         req_valid,
  input  logic [159:0] req_data,
  output logic         req_ready,

  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready,

  input  logic         ctrl_enable,
  input  logic [3:0]   ctrl_contexts,
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_op,
  input  logic [9:0]   cmd_node,
  output logic         cmd_done,
  output logic [170:0] cmd_data
);

  // A visit reaches its best-distance update seven cycles after its grant
  // (grant, address, read, select with the first distance stage, three more
  // distance stages, compare). Each context needs an entry per visit in flight
  // and one for the held hit, plus one when a released hit still waits for the
  // merger at the next issue. Seven cycles give four entries and one issue
  // every four cycles.
  localparam int VISIT_LATENCY = 7;
  localparam int RESULT_ENTRIES = VISIT_LATENCY / 4 + ((VISIT_LATENCY % 4 == 3) ? 2 : 1) + 1;

  // Front end
  logic [NUM_CONTEXTS-1:0] context_idle;
  logic [NUM_CONTEXTS-1:0] context_start;
  logic        insert_idle;
  logic        insert_busy;
  logic        insert_commit;
  logic        insert_reject;
  logic        insert_start;
  logic [1:0]  dispatch_op;
  logic [15:0] dispatch_tag;
  logic [95:0] dispatch_point;
  logic [36:0] dispatch_argument;
  logic [10:0] count;
  logic        query_dispatch;
  logic        hold;
  logic        clear_commit;
  logic        engine_idle;
  logic        write_pending;

  scone_front_end #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_front_end (
    .clk               (clk),
    .port_reset        (port_reset),
    .reset             (reset),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_data          (req_data),
    .req_ready         (req_ready),
    .ctrl_enable       (ctrl_enable),
    .ctrl_contexts     (ctrl_contexts),
    .hold              (hold),
    .clear_commit      (clear_commit),
    .context_idle      (context_idle),
    .context_start     (context_start),
    .insert_idle       (insert_idle),
    .insert_busy       (insert_busy),
    .insert_commit     (insert_commit),
    .insert_start      (insert_start),
    .dispatch_op       (dispatch_op),
    .dispatch_tag      (dispatch_tag),
    .dispatch_point    (dispatch_point),
    .dispatch_argument (dispatch_argument),
    .count             (count),
    .query_dispatch    (query_dispatch)
  );

  // Lane outputs
  logic [1:0][NUM_CONTEXTS+1:0] select_target;
  logic [1:0][31:0]  select_node_word;
  logic [1:0][127:0] select_point_word;
  logic [1:0][15:0]  select_point_dim;
  logic [1:0][NUM_CONTEXTS-1:0] distance_target;
  logic [1:0][9:0]   distance_node;
  logic [1:0][34:0]  distance_value;
  logic [1:0][8:0]   distance_code;

  // Arbiter requests
  logic        ring_request;
  logic [9:0]  ring_node;
  logic        ring_grant;
  logic [1:0]  visit_count;

  assign engine_idle = (&context_idle) && !insert_busy && !write_pending;

  scone_command u_command (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_node        (cmd_node),
    .cmd_done        (cmd_done),
    .cmd_data        (cmd_data),
    .node_count      (count),
    .hold            (hold),
    .clear_commit    (clear_commit),
    .engine_idle     (engine_idle),
    .ring_request    (ring_request),
    .ring_node       (ring_node),
    .ring_grant      (ring_grant),
    .lane_hit        ({select_target[1][NUM_CONTEXTS+1], select_target[0][NUM_CONTEXTS+1]}),
    .lane_node_word  (select_node_word),
    .lane_point_word (select_point_word),
    .visit_count     (visit_count),
    .query_dispatch  (query_dispatch),
    .insert_commit   (insert_commit),
    .insert_reject   (insert_reject)
  );

  // Descent contexts
  logic [NUM_CONTEXTS-1:0]        context_request;
  logic [NUM_CONTEXTS-1:0][9:0]   context_node;
  logic [NUM_CONTEXTS-1:0][2:0]   context_dim;
  logic [NUM_CONTEXTS-1:0]        context_grant;
  logic [NUM_CONTEXTS-1:0][95:0]  context_query;
  logic [NUM_CONTEXTS:0]          source_valid;
  logic [NUM_CONTEXTS:0][63:0]    source_data;
  logic [NUM_CONTEXTS:0]          source_take;

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_context
    scone_context #(
      .RESULT_ENTRIES (RESULT_ENTRIES)
    ) u_context (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .start           (context_start[c]),
      .start_radius    (dispatch_op[0]),
      .start_tag       (dispatch_tag),
      .start_query     (dispatch_point),
      .start_radius2   (dispatch_argument),
      .start_snapshot  (count),
      .idle            (context_idle[c]),
      .request         (context_request[c]),
      .request_node    (context_node[c]),
      .request_dim     (context_dim[c]),
      .grant           (context_grant[c]),
      .lane_hit        ({select_target[1][c], select_target[0][c]}),
      .lane_node_word  (select_node_word),
      .lane_point_dim  (select_point_dim),
      .distance_hit    ({distance_target[1][c], distance_target[0][c]}),
      .distance_node   (distance_node),
      .distance_value  (distance_value),
      .distance_code   (distance_code),
      .query           (context_query[c]),
      .result_valid    (source_valid[c]),
      .result_data     (source_data[c]),
      .result_take     (source_take[c])
    );
  end

  // Insert unit
  logic        insert_request;
  logic [9:0]  insert_node;
  logic [2:0]  insert_dim;
  logic        insert_grant;
  logic        write_valid;
  logic [9:0]  write_node;
  logic        write_point;
  logic [31:0] write_node_word;
  logic [127:0] write_point_word;

  scone_insert u_insert (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .start            (insert_start),
    .start_op         (dispatch_op),
    .start_tag        (dispatch_tag),
    .start_point      (dispatch_point),
    .start_parent     (dispatch_argument[9:0]),
    .count            (count),
    .idle             (insert_idle),
    .busy             (insert_busy),
    .read_request     (insert_request),
    .read_node        (insert_node),
    .read_dim         (insert_dim),
    .read_grant       (insert_grant),
    .lane_hit         ({select_target[1][NUM_CONTEXTS], select_target[0][NUM_CONTEXTS]}),
    .lane_node_word   (select_node_word),
    .lane_point_dim   (select_point_dim),
    .write_valid      (write_valid),
    .write_node       (write_node),
    .write_point      (write_point),
    .write_node_word  (write_node_word),
    .write_point_word (write_point_word),
    .commit           (insert_commit),
    .reject           (insert_reject),
    .result_valid     (source_valid[NUM_CONTEXTS]),
    .result_data      (source_data[NUM_CONTEXTS]),
    .result_take      (source_take[NUM_CONTEXTS])
  );

  // Bank arbitration
  logic [1:0]      lane_valid;
  logic [1:0][3:0] lane_source;
  logic [1:0][9:0] lane_node;
  logic [1:0][2:0] lane_dim;

  scone_bank_arbiter #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_bank_arbiter (
    .clk             (clk),
    .reset           (reset),
    .write_valid     (write_valid),
    .write_bank      (write_node[1:0]),
    .insert_request  (insert_request),
    .insert_node     (insert_node),
    .insert_dim      (insert_dim),
    .insert_grant    (insert_grant),
    .ring_request    (ring_request),
    .ring_node       (ring_node),
    .ring_grant      (ring_grant),
    .context_request (context_request),
    .context_node    (context_node),
    .context_dim     (context_dim),
    .context_grant   (context_grant),
    .lane_valid      (lane_valid),
    .lane_source     (lane_source),
    .lane_node       (lane_node),
    .lane_dim        (lane_dim),
    .visit_count     (visit_count)
  );

  // Crossbar and banks
  logic [3:0]        node_enable;
  logic [3:0]        point_enable;
  logic [3:0]        bank_write;
  logic [3:0][7:0]   bank_row;
  logic [31:0]       bank_node_word;
  logic [127:0]      bank_point_word;
  logic [3:0][31:0]  node_read_data;
  logic [3:0][127:0] point_read_data;
  logic [1:0]        read_valid;
  logic [1:0][3:0]   read_source;
  logic [1:0][9:0]   read_node;
  logic [1:0][2:0]   read_dim;
  logic [1:0][31:0]  read_node_word;
  logic [1:0][127:0] read_point_word;

  scone_crossbar u_crossbar (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .write_valid      (write_valid),
    .write_node       (write_node),
    .write_point      (write_point),
    .write_node_word  (write_node_word),
    .write_point_word (write_point_word),
    .lane_valid       (lane_valid),
    .lane_source      (lane_source),
    .lane_node        (lane_node),
    .lane_dim         (lane_dim),
    .node_enable      (node_enable),
    .point_enable     (point_enable),
    .bank_write       (bank_write),
    .bank_row         (bank_row),
    .bank_node_word   (bank_node_word),
    .bank_point_word  (bank_point_word),
    .node_read_data   (node_read_data),
    .point_read_data  (point_read_data),
    .write_pending    (write_pending),
    .read_valid       (read_valid),
    .read_source      (read_source),
    .read_node        (read_node),
    .read_dim         (read_dim),
    .read_node_word   (read_node_word),
    .read_point_word  (read_point_word)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    scone_node_ram u_node_ram (
      .clk        (clk),
      .enable     (node_enable[b]),
      .write      (bank_write[b]),
      .addr       (bank_row[b]),
      .write_data (bank_node_word),
      .read_data  (node_read_data[b])
    );

    scone_point_ram u_point_ram (
      .clk        (clk),
      .enable     (point_enable[b]),
      .write      (bank_write[b]),
      .addr       (bank_row[b]),
      .write_data (bank_point_word),
      .read_data  (point_read_data[b])
    );
  end

  // Visit lanes
  for (genvar l = 0; l < 2; l++) begin : g_lane
    scone_lane #(
      .NUM_CONTEXTS (NUM_CONTEXTS)
    ) u_lane (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .read_valid        (read_valid[l]),
      .read_source       (read_source[l]),
      .read_node         (read_node[l]),
      .read_dim          (read_dim[l]),
      .read_node_word    (read_node_word[l]),
      .read_point_word   (read_point_word[l]),
      .context_query     (context_query),
      .select_target     (select_target[l]),
      .select_node_word  (select_node_word[l]),
      .select_point_word (select_point_word[l]),
      .select_point_dim  (select_point_dim[l]),
      .distance_target   (distance_target[l]),
      .distance_node     (distance_node[l]),
      .distance_value    (distance_value[l]),
      .distance_code     (distance_code[l])
    );
  end

  // Results
  logic        fifo_ready;
  logic        fifo_write;
  logic [63:0] fifo_data;

  scone_merger #(
    .SOURCES (NUM_CONTEXTS + 1)
  ) u_merger (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .source_valid (source_valid),
    .source_data  (source_data),
    .source_take  (source_take),
    .fifo_ready   (fifo_ready),
    .fifo_write   (fifo_write),
    .fifo_data    (fifo_data)
  );

  scone_result_fifo u_result_fifo (
    .clk        (clk),
    .port_reset (port_reset),
    .reset      (reset),
    .scan_en    (scan_en),
    .write      (fifo_write),
    .write_data (fifo_data),
    .ready      (fifo_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready)
  );

endmodule
