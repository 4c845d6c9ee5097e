// Register ring unit

module scone_ring
  import scone_pkg::*;
#(
  parameter int NUM_CONTEXTS = 8
) (
  // Ring domain
  input  logic                    ring_clk,
  input  logic                    ring_port_reset,
  input  logic                    ring_reset,
  input  logic [STATION_BITS-1:0] ring_station,
  input  logic                    ring_in_valid,
  input  logic [FLIT_BITS-1:0]    ring_in_data,
  output logic                    ring_out_valid,
  output logic [FLIT_BITS-1:0]    ring_out_data,

  // Core domain
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,
  output logic                    ctrl_enable,
  output logic [3:0]              ctrl_contexts,
  output logic                    cmd_valid,
  output logic [1:0]              cmd_op,
  output logic [9:0]              cmd_node,
  input  logic                    cmd_done,
  input  logic [170:0]            cmd_data
);

  logic                     access_valid;
  logic                     access_write;
  logic [REG_ADDR_BITS-1:0] access_addr;
  logic [31:0]              access_data;
  logic [31:0]              read_data;

  logic                     write_control;
  logic                     write_node_addr;
  logic                     write_command;
  logic                     write_status;
  logic                     accept;
  logic                     refused;

  logic                     control_enable;
  logic [3:0]               control_contexts;
  logic [NODE_ID_BITS-1:0]  node_addr;
  logic [1:0]               command;
  logic                     busy;
  logic                     done;
  logic                     ignored;

  logic                     command_toggle;
  logic [11:0]              command_held;
  logic                     result_toggle;
  logic [170:0]             result_held;
  logic                     core_in_reset;
  logic                     result_received;
  logic                     complete;

  logic [159:0]             node_data;
  logic [170:0]             snapshot;

  logic                     control_clk;
  logic                     node_addr_clk;
  logic                     command_clk;
  logic                     node_data_clk;
  logic                     snapshot_clk;

  // Station
  scone_ring_station u_station (
    .ring_clk        (ring_clk),
    .ring_port_reset (ring_port_reset),
    .scan_en         (scan_en),
    .ring_station    (ring_station),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_data     (access_data),
    .read_data       (read_data)
  );

  // Decode writes
  assign write_control = access_valid & access_write & (access_addr == REG_CONTROL);
  assign write_node_addr = access_valid & access_write & (access_addr == REG_NODE_ADDR);
  assign write_command = access_valid & access_write & (access_addr == REG_COMMAND);
  assign write_status = access_valid & access_write & (access_addr == REG_STATUS);

  // Accept a command
  // A command is refused while the core is seen in reset, because the core
  // can leave reset before this side sees it and would then take a command
  // that this side has already cancelled.
  assign accept = write_command & (access_data[1:0] != CMD_NONE) & ~busy & ~core_in_reset;

  // Control register
  scone_clock_gate u_control_gate (
    .clk       (ring_clk),
    .enable    (write_control | ring_reset),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (ring_reset) begin
      control_enable <= 1'b1;
      control_contexts <= 4'(NUM_CONTEXTS);
    end else begin
      control_enable <= access_data[0];
      control_contexts <= access_data[7:4];
    end
  end

  // Node address register
  scone_clock_gate u_node_addr_gate (
    .clk       (ring_clk),
    .enable    (write_node_addr | ring_reset),
    .scan_en   (scan_en),
    .gated_clk (node_addr_clk)
  );

  always_ff @(posedge node_addr_clk) begin
    if (ring_reset) begin
      node_addr <= '0;
    end else begin
      node_addr <= access_data[NODE_ID_BITS-1:0];
    end
  end

  // Command register
  scone_clock_gate u_command_gate (
    .clk       (ring_clk),
    .enable    (accept | ring_reset),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (ring_reset) begin
      command <= CMD_NONE;
    end else begin
      command <= access_data[1:0];
    end
  end

  // Send the command to the core
  scone_toggle_sender #(
    .WIDTH (12)
  ) u_command_sender (
    .clk       (ring_clk),
    .reset     (ring_reset),
    .scan_en   (scan_en),
    .send      (accept),
    .data      ({access_data[1:0], node_addr}),
    .toggle    (command_toggle),
    .held_data (command_held)
  );

  // Core side of the crossings
  scone_command_port u_command_port (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .ring_reset     (ring_reset),
    .command_toggle (command_toggle),
    .command_held   (command_held),
    .result_toggle  (result_toggle),
    .result_held    (result_held),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_node       (cmd_node),
    .cmd_done       (cmd_done),
    .cmd_data       (cmd_data)
  );

  scone_control_sync #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_control_sync (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .control_enable   (control_enable),
    .control_contexts (control_contexts),
    .ctrl_enable      (ctrl_enable),
    .ctrl_contexts    (ctrl_contexts)
  );

  // Receive the result
  // The receiver follows the result toggle whenever it is not waiting, so a
  // result that arrives while idle is dropped rather than kept for later.
  scone_toggle_receiver u_result_receiver (
    .clk             (ring_clk),
    .reset           (ring_reset),
    .remote_reset    (core_reset),
    .remote_toggle   (result_toggle),
    .ready           (1'b1),
    .remote_in_reset (core_in_reset),
    .received        (result_received)
  );

  assign complete = result_received & busy;

  // Command status
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      busy <= 1'b0;
    end else if (core_in_reset) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (complete) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      done <= 1'b0;
    end else if (accept) begin
      done <= 1'b0;
    end else if (complete) begin
      done <= 1'b1;
    end
  end

  // Ignored-write flag (STATUS[3])
  // A write to this station that is not performed sets it: one to a read-only
  // or unmapped address, or a COMMAND write that starts no command. Writes to
  // CONTROL, NODE_ADDR and STATUS, and a COMMAND write that starts a command,
  // are performed. A STATUS write with bit 3 at 1 clears the flag, and only a
  // ring reset clears it otherwise.
  assign refused = access_valid & access_write & ~write_control & ~write_node_addr & ~write_status & ~accept;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ignored <= 1'b0;
    end else if (refused) begin
      ignored <= 1'b1;
    end else if (write_status & access_data[3]) begin
      ignored <= 1'b0;
    end
  end

  // Node read results
  scone_clock_gate u_node_data_gate (
    .clk       (ring_clk),
    .enable    ((complete & (command == CMD_NODE_READ)) | ring_reset),
    .scan_en   (scan_en),
    .gated_clk (node_data_clk)
  );

  always_ff @(posedge node_data_clk) begin
    if (ring_reset) begin
      node_data <= '0;
    end else begin
      node_data <= result_held[159:0];
    end
  end

  // Counter snapshot
  scone_clock_gate u_snapshot_gate (
    .clk       (ring_clk),
    .enable    ((complete & (command == CMD_SNAPSHOT)) | ring_reset),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (ring_reset) begin
      snapshot <= '0;
    end else begin
      snapshot <= result_held;
    end
  end

  // Read the addressed register
  always_comb begin
    case (access_addr)
      REG_ID:                 read_data = {ID_MAGIC, ID_VERSION, 8'(NUM_CONTEXTS)};
      REG_CONTROL:            read_data = {24'd0, control_contexts, 3'd0, control_enable};
      REG_COMMAND:            read_data = {30'd0, command};
      REG_STATUS:             read_data = {28'd0, ignored, done, busy, ~core_in_reset};
      REG_NODE_ADDR:          read_data = {22'd0, node_addr};
      REG_NODE_DATA0:         read_data = node_data[31:0];
      REG_NODE_DATA0 + 10'd1: read_data = node_data[63:32];
      REG_NODE_DATA0 + 10'd2: read_data = node_data[95:64];
      REG_NODE_DATA0 + 10'd3: read_data = node_data[127:96];
      REG_NODE_DATA0 + 10'd4: read_data = node_data[159:128];
      REG_CYCLES:             read_data = snapshot[31:0];
      REG_VISITS:             read_data = snapshot[63:32];
      REG_QUERIES:            read_data = snapshot[95:64];
      REG_INSERTS:            read_data = snapshot[127:96];
      REG_REJECTS:            read_data = snapshot[159:128];
      REG_NODES:              read_data = {21'd0, snapshot[170:160]};
      default:                read_data = 32'd0;
    endcase
  end

endmodule
