// Reset bypass wrapper

module scone_reset_bypass (
  input  logic test_mode,
  input  logic rst_n,
  input  logic sync_reset,
  output logic reset
);

  logic functional;
  logic port_reset;

  // Keep the select as its own cells, so that holding test_mode low cuts the
  // raw reset pin off from the logic in timing and crossing analysis.
  INVx1_ASAP7_75t_L u_select_inverter (
    .A (test_mode),
    .Y (functional)
  );

  INVx1_ASAP7_75t_L u_port_inverter (
    .A (rst_n),
    .Y (port_reset)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1 (test_mode),
    .A2 (port_reset),
    .B1 (functional),
    .B2 (sync_reset),
    .Y  (reset)
  );

endmodule
