VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN herbarium_dqp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 168534 267030 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + PLACED ( 84012 35 ) N ;
    - enq_valid + NET enq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -34 -12 ) ( 35 12 )
        + PLACED ( 168499 133512 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -34 -12 ) ( 35 12 )
        + PLACED ( 34 26712 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -34 -12 ) ( 35 12 )
        + PLACED ( 168499 26712 ) N ;
    - lite_rready + NET lite_rready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + PLACED ( 117972 35 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + PLACED ( 33708 35 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
