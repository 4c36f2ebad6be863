(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO u_host.u_sdram.dq_enable_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[2\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[3\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[4\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[5\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[6\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[7\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[8\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[9\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[10\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[11\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[12\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[13\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[14\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[15\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[16\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[17\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[18\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[19\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[20\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[21\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[22\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[23\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[24\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[25\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[26\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[27\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[28\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[29\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[30\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram_clk_int/CLKO sdram_dq\[31\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[0\]\$tr_io\$invert_T/A (700:850:1000) (700:850:1000))
        (INTERCONNECT sdram_dq\[0\]\$tr_io\$invert_T/F sdram_dq\[0\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[1\]\$tr_io\$invert_T/A (750:900:1050) (750:900:1050))
        (INTERCONNECT sdram_dq\[1\]\$tr_io\$invert_T/F sdram_dq\[1\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[2\]\$tr_io\$invert_T/A (800:950:1100) (800:950:1100))
        (INTERCONNECT sdram_dq\[2\]\$tr_io\$invert_T/F sdram_dq\[2\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[3\]\$tr_io\$invert_T/A (850:1000:1150) (850:1000:1150))
        (INTERCONNECT sdram_dq\[3\]\$tr_io\$invert_T/F sdram_dq\[3\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[4\]\$tr_io\$invert_T/A (900:1050:1200) (900:1050:1200))
        (INTERCONNECT sdram_dq\[4\]\$tr_io\$invert_T/F sdram_dq\[4\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[5\]\$tr_io\$invert_T/A (950:1100:1250) (950:1100:1250))
        (INTERCONNECT sdram_dq\[5\]\$tr_io\$invert_T/F sdram_dq\[5\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[6\]\$tr_io\$invert_T/A (1000:1150:1300) (1000:1150:1300))
        (INTERCONNECT sdram_dq\[6\]\$tr_io\$invert_T/F sdram_dq\[6\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[7\]\$tr_io\$invert_T/A (1050:1200:1350) (1050:1200:1350))
        (INTERCONNECT sdram_dq\[7\]\$tr_io\$invert_T/F sdram_dq\[7\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[8\]\$tr_io\$invert_T/A (1100:1250:1400) (1100:1250:1400))
        (INTERCONNECT sdram_dq\[8\]\$tr_io\$invert_T/F sdram_dq\[8\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[9\]\$tr_io\$invert_T/A (1150:1300:1450) (1150:1300:1450))
        (INTERCONNECT sdram_dq\[9\]\$tr_io\$invert_T/F sdram_dq\[9\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[10\]\$tr_io\$invert_T/A (1200:1350:1500) (1200:1350:1500))
        (INTERCONNECT sdram_dq\[10\]\$tr_io\$invert_T/F sdram_dq\[10\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[11\]\$tr_io\$invert_T/A (1250:1400:1550) (1250:1400:1550))
        (INTERCONNECT sdram_dq\[11\]\$tr_io\$invert_T/F sdram_dq\[11\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[12\]\$tr_io\$invert_T/A (1300:1450:1600) (1300:1450:1600))
        (INTERCONNECT sdram_dq\[12\]\$tr_io\$invert_T/F sdram_dq\[12\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[13\]\$tr_io\$invert_T/A (1350:1500:1650) (1350:1500:1650))
        (INTERCONNECT sdram_dq\[13\]\$tr_io\$invert_T/F sdram_dq\[13\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[14\]\$tr_io\$invert_T/A (1400:1550:1700) (1400:1550:1700))
        (INTERCONNECT sdram_dq\[14\]\$tr_io\$invert_T/F sdram_dq\[14\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[15\]\$tr_io\$invert_T/A (1450:1600:1750) (1450:1600:1750))
        (INTERCONNECT sdram_dq\[15\]\$tr_io\$invert_T/F sdram_dq\[15\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[16\]\$tr_io\$invert_T/A (1500:1650:1800) (1500:1650:1800))
        (INTERCONNECT sdram_dq\[16\]\$tr_io\$invert_T/F sdram_dq\[16\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[17\]\$tr_io\$invert_T/A (1550:1700:1850) (1550:1700:1850))
        (INTERCONNECT sdram_dq\[17\]\$tr_io\$invert_T/F sdram_dq\[17\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[18\]\$tr_io\$invert_T/A (1600:1750:1900) (1600:1750:1900))
        (INTERCONNECT sdram_dq\[18\]\$tr_io\$invert_T/F sdram_dq\[18\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[19\]\$tr_io\$invert_T/A (1650:1800:1950) (1650:1800:1950))
        (INTERCONNECT sdram_dq\[19\]\$tr_io\$invert_T/F sdram_dq\[19\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[20\]\$tr_io\$invert_T/A (1700:1850:2000) (1700:1850:2000))
        (INTERCONNECT sdram_dq\[20\]\$tr_io\$invert_T/F sdram_dq\[20\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[21\]\$tr_io\$invert_T/A (1750:1900:2050) (1750:1900:2050))
        (INTERCONNECT sdram_dq\[21\]\$tr_io\$invert_T/F sdram_dq\[21\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[22\]\$tr_io\$invert_T/A (1800:1950:2100) (1800:1950:2100))
        (INTERCONNECT sdram_dq\[22\]\$tr_io\$invert_T/F sdram_dq\[22\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[23\]\$tr_io\$invert_T/A (1850:2000:2150) (1850:2000:2150))
        (INTERCONNECT sdram_dq\[23\]\$tr_io\$invert_T/F sdram_dq\[23\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[24\]\$tr_io\$invert_T/A (1900:2050:2200) (1900:2050:2200))
        (INTERCONNECT sdram_dq\[24\]\$tr_io\$invert_T/F sdram_dq\[24\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[25\]\$tr_io\$invert_T/A (1950:2100:2250) (1950:2100:2250))
        (INTERCONNECT sdram_dq\[25\]\$tr_io\$invert_T/F sdram_dq\[25\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[26\]\$tr_io\$invert_T/A (2000:2150:2300) (2000:2150:2300))
        (INTERCONNECT sdram_dq\[26\]\$tr_io\$invert_T/F sdram_dq\[26\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[27\]\$tr_io\$invert_T/A (2050:2200:2350) (2050:2200:2350))
        (INTERCONNECT sdram_dq\[27\]\$tr_io\$invert_T/F sdram_dq\[27\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[28\]\$tr_io\$invert_T/A (2100:2250:2400) (2100:2250:2400))
        (INTERCONNECT sdram_dq\[28\]\$tr_io\$invert_T/F sdram_dq\[28\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[29\]\$tr_io\$invert_T/A (2150:2300:2450) (2150:2300:2450))
        (INTERCONNECT sdram_dq\[29\]\$tr_io\$invert_T/F sdram_dq\[29\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[30\]\$tr_io\$invert_T/A (2200:2350:2500) (2200:2350:2500))
        (INTERCONNECT sdram_dq\[30\]\$tr_io\$invert_T/F sdram_dq\[30\]\$tr_io/T (400:450:500) (400:450:500))
        (INTERCONNECT u_host.u_sdram.dq_enable_TRELLIS_FF_Q/Q sdram_dq\[31\]\$tr_io\$invert_T/A (2250:2400:2550) (2250:2400:2550))
        (INTERCONNECT sdram_dq\[31\]\$tr_io\$invert_T/F sdram_dq\[31\]\$tr_io/T (400:450:500) (400:450:500))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_host.u_sdram.dq_enable_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[0\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[1\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[2\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[2\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[3\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[3\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[4\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[4\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[5\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[5\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[6\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[6\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[7\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[7\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[8\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[8\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[9\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[9\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[10\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[10\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[11\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[11\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[12\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[12\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[13\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[13\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[14\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[14\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[15\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[15\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[16\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[16\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[17\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[17\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[18\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[18\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[19\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[19\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[20\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[20\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[21\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[21\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[22\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[22\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[23\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[23\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[24\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[24\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[25\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[25\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[26\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[26\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[27\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[27\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[28\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[28\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[29\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[29\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[30\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[30\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_dq\[31\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_dq\[31\]\$tr_io)
    )
)
