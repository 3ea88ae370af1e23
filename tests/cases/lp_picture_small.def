VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abraxas_aq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 178740 138510 ) ;
COMPONENTS 29 ;
    - u_row_sram0.u_macro fakeram_256x64 + FIXED ( 2160 4080 ) FN ;
    - u_row_sram1.u_macro fakeram_256x64 + FIXED ( 2160 48240 ) FN ;
    - u_row_sram2.u_macro fakeram_256x64 + FIXED ( 2160 92400 ) FN ;
    - u_row_sram3.u_macro fakeram_256x64 + FIXED ( 36916 4080 ) N ;
    - u_half_sram0.u_macro fakeram_256x64 + FIXED ( 36916 48240 ) N ;
    - u_half_sram1.u_macro fakeram_256x64 + FIXED ( 36916 92400 ) N ;
    - u_pe_sram.u_macro fakeram7_128x64 + FIXED ( 159860 51120 ) N ;
    - u_bs_sram.u_macro fakeram7_64x256 + FIXED ( 143330 89520 ) N ;
    - u_se_sram.u_macro fakeram7_64x256 + FIXED ( 143330 2160 ) N ;
    - u_bs_clock_gate.u_cell ICGx1_ASAP7_75t_L + PLACED ( 139104 136080 ) N ;
    - u_se_clock_gate.u_cell ICGx1_ASAP7_75t_L + PLACED ( 137592 48600 ) N ;
    - u_pe_clock_gate.u_cell ICGx1_ASAP7_75t_L + PLACED ( 154116 72360 ) N ;
    - u_half_clock_gate0.u_cell ICGx1_ASAP7_75t_L + PLACED ( 31212 90180 ) N ;
    - u_half_clock_gate1.u_cell ICGx1_ASAP7_75t_L + PLACED ( 31212 120150 ) FS ;
    - clkbuf_feed_a BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 90018 70200 ) N ;
    - clkbuf_feed_b BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 146016 60750 ) FS ;
    - clkbuf_feed_c BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 25002 110160 ) N ;
    - enable_bs DFFHQNx1_ASAP7_75t_R + PLACED ( 130002 120150 ) FS ;
    - enable_se DFFHQNx1_ASAP7_75t_R + PLACED ( 130002 50220 ) N ;
    - enable_pe DFFHQNx1_ASAP7_75t_R + PLACED ( 150012 80190 ) FS ;
    - enable_half0 DFFHQNx1_ASAP7_75t_R + PLACED ( 24624 85050 ) FS ;
    - enable_half1 DFFHQNx1_ASAP7_75t_R + PLACED ( 24624 125010 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 25002 20250 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 30024 100170 ) FS ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 100008 50220 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 36774 60210 ) FS ;
    - hold5 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 36828 70200 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 25272 20250 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 21924 20250 ) FS ;
END COMPONENTS
NETS 15 ;
    - clk_feed_a ( clkbuf_feed_a Y ) ( u_bs_clock_gate.u_cell CLK ) ( u_half_clock_gate0.u_cell CLK ) + USE CLOCK
      + ROUTED M5 ( 90180 70308 ) ( * 136236 )
      NEW M4 ( 90180 136236 ) ( 139365 * )
      NEW M4 ( 31500 90288 ) ( 90180 * )
      NEW M4 ( 90180 70308 ) VIA45
      NEW M4 ( 90180 136236 ) VIA45
      NEW M4 ( 90180 90288 ) VIA45
      NEW M3 ( 139365 136236 ) VIA34
      NEW M3 ( 31500 90288 ) VIA34 ;
    - clk_feed_b ( clkbuf_feed_b Y ) ( u_se_clock_gate.u_cell CLK ) ( u_pe_clock_gate.u_cell CLK ) + USE CLOCK
      + ROUTED M5 ( 146178 48708 ) ( * 72468 )
      NEW M4 ( 137853 48708 ) ( 146178 * )
      NEW M4 ( 146178 72468 ) ( 154377 * )
      NEW M4 ( 146178 60858 ) VIA45 ;
    - clk_feed_c ( clkbuf_feed_c Y ) ( u_half_clock_gate1.u_cell CLK ) + USE CLOCK
      + ROUTED M3 ( 25164 110268 ) ( * 120258 )
      NEW M2 ( 25164 120258 ) ( 31500 * )
      NEW M2 ( 25164 110268 ) VIA23
      NEW M2 ( 25164 120258 ) VIA23 ;
    - gclk_bs ( u_bs_clock_gate.u_cell GCLK ) ( u_bs_sram.u_macro clk ) + USE CLOCK
      + ROUTED M4 ( 140157 136140 ) ( 143342 * )
      NEW M3 ( 140157 136125 ) ( * 136140 )
      NEW M3 ( 140157 136140 ) VIA34
      NEW M2 ( 140157 136125 ) VIA23 ;
    - gclk_se ( u_se_clock_gate.u_cell GCLK ) ( u_se_sram.u_macro clk ) + USE CLOCK
      + ROUTED M4 ( 140085 48780 ) ( 143342 * )
      NEW M3 ( 140085 48645 ) ( * 48780 )
      NEW M3 ( 140085 48780 ) VIA34
      NEW M2 ( 140085 48645 ) VIA23 ;
    - gclk_pe ( u_pe_clock_gate.u_cell GCLK ) ( u_pe_sram.u_macro clk ) + USE CLOCK
      + ROUTED M4 ( 156609 72492 ) ( 159872 * )
      NEW M3 ( 156609 72405 ) ( * 72492 )
      NEW M3 ( 156609 72492 ) VIA34
      NEW M2 ( 156609 72405 ) VIA23 ;
    - gclk_half0 ( u_half_clock_gate0.u_cell GCLK ) ( u_half_sram0.u_macro clk ) + USE CLOCK
      + ROUTED M4 ( 33705 89916 ) ( 36928 * )
      NEW M3 ( 33705 89916 ) ( * 90225 )
      NEW M3 ( 33705 89916 ) VIA34
      NEW M2 ( 33705 90225 ) VIA23 ;
    - gclk_half1 ( u_half_clock_gate1.u_cell GCLK ) ( u_half_sram1.u_macro clk ) + USE CLOCK
      + ROUTED M4 ( 33705 134076 ) ( 36928 * )
      NEW M3 ( 33705 120375 ) ( * 134076 )
      NEW M3 ( 33705 134076 ) VIA34
      NEW M2 ( 33705 120375 ) VIA23 ;
    - ena_bs ( enable_bs QN ) ( u_bs_clock_gate.u_cell ENA ) + USE SIGNAL
      + ROUTED M3 ( 130869 120285 ) ( * 136125 )
      NEW M2 ( 130869 136125 ) ( 139293 * )
      NEW M2 ( 130869 120285 ) VIA23
      NEW M2 ( 130869 136125 ) VIA23 ;
    - ena_se ( enable_se QN ) ( u_se_clock_gate.u_cell ENA ) + USE SIGNAL
      + ROUTED M3 ( 130869 50355 ) ( * 48735 )
      NEW M2 ( 130869 48735 ) ( 137781 * )
      NEW M2 ( 130869 50355 ) VIA23
      NEW M2 ( 130869 48735 ) VIA23 ;
    - ena_pe ( enable_pe QN ) ( u_pe_clock_gate.u_cell ENA ) + USE SIGNAL
      + ROUTED M3 ( 150879 80325 ) ( * 72495 )
      NEW M2 ( 150879 72495 ) ( 154305 * )
      NEW M2 ( 150879 80325 ) VIA23
      NEW M2 ( 150879 72495 ) VIA23 ;
    - ena_half0 ( enable_half0 QN ) ( u_half_clock_gate0.u_cell ENA ) ( u_half_sram0.u_macro ce_in ) + USE SIGNAL
      + ROUTED M3 ( 25491 85185 ) ( * 90315 )
      NEW M2 ( 25491 90315 ) ( 31401 * )
      NEW M2 ( 25491 85185 ) VIA23
      NEW M2 ( 25491 90315 ) VIA23 ;
    - ena_half1 ( enable_half1 QN ) ( u_half_clock_gate1.u_cell ENA ) ( u_half_sram1.u_macro ce_in ) + USE SIGNAL
      + ROUTED M3 ( 25491 125145 ) ( * 120285 )
      NEW M2 ( 25491 120285 ) ( 31401 * )
      NEW M2 ( 25491 125145 ) VIA23
      NEW M2 ( 25491 120285 ) VIA23 ;
    - hold_in ( hold1 Y ) ( hold2 A ) + USE SIGNAL
      + ROUTED M3 ( 25137 20385 ) ( * 100305 )
      NEW M2 ( 25137 100305 ) ( 30159 * ) ;
    - hold_out ( hold3 Y ) ( hold4 A ) + USE SIGNAL ;
END NETS
END DESIGN
