# Bad input for scripts/dft_tables.py: the place of u_context.u_dynamic.u_ram
# lost a digit and gained a letter
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN herbarium_dqp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 166050 262980 ) ;
ROW ROW_1_2 asap7sc7p5t 9342 2430 FS DO 2862 BY 1 STEP 54 0 ;
ROW ROW_2_2 asap7sc7p5t 9342 2700 N DO 2862 BY 1 STEP 54 0 ;
COMPONENTS 22 ;
    - g_bank\[0\].u_bank.u_high.u_ram fakeram_256x64 + FIXED ( 49248 34560 ) N ;
    - g_bank\[0\].u_bank.u_low.u_ram fakeram_256x64 + FIXED ( 22464 34560 ) FN ;
    - g_bank\[1\].u_bank.u_high.u_ram fakeram_256x64 + FIXED ( 49248 77760 ) N ;
    - g_bank\[1\].u_bank.u_low.u_ram fakeram_256x64 + FIXED ( 22464 77760 ) FN ;
    - g_bank\[2\].u_bank.u_high.u_ram fakeram_256x64 + FIXED ( 49248 142560 ) N ;
    - g_bank\[2\].u_bank.u_low.u_ram fakeram_256x64 + FIXED ( 22464 142560 ) FN ;
    - g_bank\[3\].u_bank.u_high.u_ram fakeram_256x64 + FIXED ( 49248 185760 ) N ;
    - g_bank\[3\].u_bank.u_low.u_ram fakeram_256x64 + FIXED ( 22464 185760 ) FN ;
    - g_bank\[4\].u_bank.u_high.u_ram fakeram_256x64 + FIXED ( 92880 34560 ) N ;
    - g_bank\[4\].u_bank.u_low.u_ram fakeram_256x64 + FIXED ( 65968 34560 ) FN ;
    - g_bank\[5\].u_bank.u_high.u_ram fakeram_256x64 + FIXED ( 92880 77760 ) N ;
    - g_bank\[5\].u_bank.u_low.u_ram fakeram_256x64 + FIXED ( 65968 77760 ) FN ;
    - g_bank\[6\].u_bank.u_high.u_ram fakeram_256x64 + FIXED ( 92880 142560 ) N ;
    - g_bank\[6\].u_bank.u_low.u_ram fakeram_256x64 + FIXED ( 65968 142560 ) FN ;
    - g_bank\[7\].u_bank.u_high.u_ram fakeram_256x64 + FIXED ( 92880 185760 ) N ;
    - g_bank\[7\].u_bank.u_low.u_ram fakeram_256x64 + FIXED ( 65968 185760 ) FN ;
    - u_context.g_static\[0\].u_ram.u_ram fakeram_32x46 + FIXED ( 2160 2160 ) FN ;
    - u_context.g_static\[1\].u_ram.u_ram fakeram_32x46 + FIXED ( 2160 15120 ) FN ;
    - u_context.g_static\[2\].u_ram.u_ram fakeram_32x46 + FIXED ( 2160 28080 ) FN ;
    - u_context.u_dynamic.u_ram fakeram_32x46 + FIXED ( 2160 4104O ) FN ;
    - u_ring_writer.u_buffer_high.u_ram fakeram7_64x256 + FIXED ( 126144 73440 ) N ;
    - u_ring_writer.u_buffer_low.u_ram fakeram7_64x256 + FIXED ( 126144 142560 ) N ;
END COMPONENTS
END DESIGN
