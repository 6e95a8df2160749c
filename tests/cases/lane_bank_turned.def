VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN asq_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140562 140940 ) ;
COMPONENTS 5 ;
    - g_bank\[0\].u_bank.u_ram fakeram_256x128 + FIXED ( 95844 28512 ) N ;
    - g_bank\[1\].u_bank.u_ram fakeram_256x128 + FIXED ( 122574 28512 ) N ;
    - g_bank\[2\].u_bank.u_ram fakeram_256x128 + FIXED ( 48384 28512 ) FN ;
    - g_bank\[3\].u_bank.u_ram fakeram_256x128 + FIXED ( 75114 28512 ) N ;
    - u_bitmap.u_ram fakeram_256x64 + FIXED ( 27648 49536 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 70476 ) N ;
    - wr_data[0] + NET wr_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30924 140898 ) N ;
    - rd_row_data[0] + NET rd_row_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30924 42 ) N ;
    - sp_data[0] + NET sp_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20028 ) N ;
END PINS
END DESIGN
