VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_eco_moved ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
REGIONS 1 ;
    - store_slice_0 ( 40000 2160 ) ( 56000 27810 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 33 ;
    - spare_receive_g000_inv_0 INVx1_ASAP7_75t_R + PLACED ( 9018 9990 ) N ;
    - spare_receive_g000_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 9180 9990 ) N ;
    - spare_receive_g000_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 9450 9990 ) N ;
    - spare_receive_g000_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 9882 9990 ) N ;
    - spare_receive_g000_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 9018 10260 ) FS ;
    - spare_receive_g000_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 9612 10260 ) FS ;
    - spare_receive_g000_oai22_0 OAI22x1_ASAP7_75t_R + PLACED ( 10152 10260 ) FS ;
    - spare_receive_g000_tiehi_0 TIEHIx1_ASAP7_75t_R + PLACED ( 10098 9990 ) N ;
    - spare_receive_g000_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 10260 9990 ) N ;
    - spare_receive_g000_dffh_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 9018 10530 ) N ;
    - spare_channel0_lower_inv_0 INVx1_ASAP7_75t_R + PLACED ( 46008 11880 ) N ;
    - spare_channel0_lower_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 46170 11880 ) N ;
    - spare_channel0_lower_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 46440 11880 ) N ;
    - spare_channel0_lower_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 46764 11880 ) N ;
    - spare_channel0_lower_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 46008 12150 ) FS ;
    - spare_channel0_lower_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 46602 12150 ) FS ;
    - spare_channel0_lower_oai22_0 OAI22x1_ASAP7_75t_R + PLACED ( 47142 12150 ) FS ;
    - spare_channel0_lower_tiehi_0 TIEHIx1_ASAP7_75t_R + PLACED ( 47088 11880 ) N ;
    - spare_channel0_lower_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 47250 11880 ) N ;
    - spare_channel0_lower_dffl_0 DFFLQNx1_ASAP7_75t_R + PLACED ( 46008 12420 ) N ;
    - spare_channel0_lower_dffh_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 47088 12420 ) N ;
    - u_clock_reset.u_clock_mux_rx._03_ OA222x2_ASAP7_75t_R + PLACED ( 3024 2160 ) N ;
    - u_clock_reset.u_clock_mux_tx._03_ OA222x2_ASAP7_75t_R + PLACED ( 3024 2700 ) N ;
    - u_receive.select_a NAND2x1_ASAP7_75t_R + PLACED ( 12042 12150 ) FS ;
    - u_receive.select_b INVx1_ASAP7_75t_R + PLACED ( 14040 8100 ) N ;
    - u_receive.hold_a DFFHQNx1_ASAP7_75t_R + PLACED ( 6048 14040 ) N ;
    - u_receive.slice0.store_a DFFLQNx1_ASAP7_75t_R + PLACED ( 44010 8100 ) N ;
    - u_receive.slice0.store_b AOI22x1_ASAP7_75t_R + PLACED ( 50004 18090 ) FS ;
    - clkbuf_rx_leaf BUFx4f_ASAP7_75t_R + PLACED ( 20034 9990 ) N ;
    - clkbuf_tx_leaf BUFx4f_ASAP7_75t_R + PLACED ( 40500 16200 ) N ;
    - TAPCELL_ROW_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - TAPCELL_ROW_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 27540 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 30024 2160 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_rx + NET clk_rx + DIRECTION INPUT + USE CLOCK ;
    - clk_tx + NET clk_tx + DIRECTION INPUT + USE CLOCK ;
    - rx_in + NET rx_in + DIRECTION INPUT + USE SIGNAL ;
    - rx_select + NET rx_select + DIRECTION INPUT + USE SIGNAL ;
    - rx_out + NET rx_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 18 ;
    - clk_rx ( PIN clk_rx ) ( u_clock_reset.u_clock_mux_rx._03_ A1 ) ;
    - clk_tx ( PIN clk_tx ) ( u_clock_reset.u_clock_mux_tx._03_ A1 ) ;
    - clock_rx_root ( u_clock_reset.u_clock_mux_rx._03_ Y ) ( clkbuf_rx_leaf A ) ;
    - clock_tx_root ( u_clock_reset.u_clock_mux_tx._03_ Y ) ( clkbuf_tx_leaf A ) ;
    - clock_rx_leaf ( clkbuf_rx_leaf Y ) ( spare_receive_g000_dffh_0 CLK ) ( spare_channel0_lower_dffl_0 CLK )
      ( u_receive.hold_a CLK ) ( u_receive.slice0.store_a CLK ) ;
    - clock_tx_leaf ( clkbuf_tx_leaf Y ) ( spare_channel0_lower_dffh_0 CLK ) ;
    - rx_in ( PIN rx_in ) ( u_receive.select_a A ) ( u_receive.slice0.store_b A1 ) ( u_receive.slice0.store_b A2 ) ;
    - rx_select ( PIN rx_select ) ( u_receive.select_a B ) ( u_receive.slice0.store_b B1 ) ( u_receive.slice0.store_b B2 ) ;
    - select_a ( u_receive.select_a Y ) ( u_receive.select_b A ) ( u_receive.hold_a D ) ;
    - select_b ( u_receive.select_b Y ) ( spare_receive_g000_inv_0 A ) ;
    - select_c ( spare_receive_g000_inv_0 Y ) ( u_receive.slice0.store_a D ) ;
    - rx_out ( u_receive.slice0.store_b Y ) ( PIN rx_out ) ;
    - spare_receive_g000_high ( spare_receive_g000_tiehi_0 H ) ( spare_receive_g000_nand2_0 A ) ( spare_receive_g000_nand2_0 B ) ;
    - spare_receive_g000_low ( spare_receive_g000_tielo_0 L ) ( spare_receive_g000_buf_0 A )
      ( spare_receive_g000_nor2_0 A ) ( spare_receive_g000_nor2_0 B ) ( spare_receive_g000_xor2_0 A ) ( spare_receive_g000_xor2_0 B )
      ( spare_receive_g000_aoi22_0 A1 ) ( spare_receive_g000_aoi22_0 A2 ) ( spare_receive_g000_aoi22_0 B1 ) ( spare_receive_g000_aoi22_0 B2 )
      ( spare_receive_g000_oai22_0 A1 ) ( spare_receive_g000_oai22_0 A2 ) ( spare_receive_g000_oai22_0 B1 ) ( spare_receive_g000_oai22_0 B2 )
      ( spare_receive_g000_dffh_0 D ) ;
    - spare_channel0_lower_high ( spare_channel0_lower_tiehi_0 H ) ( spare_channel0_lower_nand2_0 A ) ( spare_channel0_lower_nand2_0 B ) ;
    - spare_channel0_lower_low ( spare_channel0_lower_tielo_0 L ) ( spare_channel0_lower_inv_0 A ) ( spare_channel0_lower_buf_0 A )
      ( spare_channel0_lower_nor2_0 A ) ( spare_channel0_lower_nor2_0 B ) ( spare_channel0_lower_xor2_0 A ) ( spare_channel0_lower_xor2_0 B )
      ( spare_channel0_lower_aoi22_0 A1 ) ( spare_channel0_lower_aoi22_0 A2 ) ( spare_channel0_lower_aoi22_0 B1 ) ( spare_channel0_lower_aoi22_0 B2 )
      ( spare_channel0_lower_oai22_0 A1 ) ( spare_channel0_lower_oai22_0 A2 ) ( spare_channel0_lower_oai22_0 B1 ) ( spare_channel0_lower_oai22_0 B2 )
      ( spare_channel0_lower_dffl_0 D ) ( spare_channel0_lower_dffh_0 D ) ;
    - hold_out ( u_receive.hold_a QN ) ;
    - store_out ( u_receive.slice0.store_a QN ) ;
END NETS
GROUPS 1 ;
    - store_logic_0 spare_channel0_lower_inv_0 spare_channel0_lower_buf_0 spare_channel0_lower_nand2_0
      spare_channel0_lower_nor2_0 spare_channel0_lower_xor2_0 spare_channel0_lower_aoi22_0 spare_channel0_lower_oai22_0
      spare_channel0_lower_tiehi_0 spare_channel0_lower_tielo_0 spare_channel0_lower_dffl_0 spare_channel0_lower_dffh_0
      u_receive.slice0.store_a u_receive.slice0.store_b + REGION store_slice_0 ;
END GROUPS
END DESIGN
