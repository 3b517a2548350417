// ----------------------------------------------------------------------------
// unread_registers.v
// Netlist with registers that nothing reads
// ----------------------------------------------------------------------------

module unread_registers(clock, data, result);
  input clock;
  input [1:0] data;
  output result;
  wire \held.q ;
  wire \toggle.q ;
  wire \toggle.d ;
  wire \ring[0].q ;
  wire \ring[1].q ;
  wire \ring.d ;
  wire \kept.q ;

  DFFHQNx1_ASAP7_75t_R \held$_DFF_P_  (
    .QN(\held.q ),
    .CLK(clock),
    .D(data[0])
  );
  DFFHQNx1_ASAP7_75t_R \toggle$_DFF_P_  (
    .QN(\toggle.q ),
    .CLK(clock),
    .D(\toggle.d )
  );
  INVx1_ASAP7_75t_R \toggle.inverter  (
    .Y(\toggle.d ),
    .A(\toggle.q )
  );
  DFFHQNx1_ASAP7_75t_R \ring[0]$_DFF_P_  (
    .QN(\ring[0].q ),
    .CLK(clock),
    .D(\ring.d )
  );
  DFFHQNx1_ASAP7_75t_R \ring[1]$_DFF_P_  (
    .QN(\ring[1].q ),
    .CLK(clock),
    .D(\ring[0].q )
  );
  XOR2xp5_ASAP7_75t_R \ring.feedback  (
    .Y(\ring.d ),
    .A(\ring[1].q ),
    .B(data[1])
  );
  DFFHQNx1_ASAP7_75t_R \kept$_DFF_P_  (
    .QN(\kept.q ),
    .CLK(clock),
    .D(data[1])
  );
  INVx1_ASAP7_75t_R \kept.inverter  (
    .Y(result),
    .A(\kept.q )
  );
endmodule
