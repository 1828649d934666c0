# The real L outline with its memories placed but no standard cells, 37% of
# the L core, which the utilization check must reject
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 247320 185490 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 183060 N DO 2668 BY 1 STEP 54 0 ;

COMPONENTS 13 ;
- u_search.u_address_lower.u_macro fakeram7_64x256 + FIXED ( 2198 28944 ) FN ;
- u_search.u_port_lower.u_macro fakeram7_64x256 + FIXED ( 2198 109728 ) FN ;
- u_vectors.u_address_vector_low.u_macro fakeram_256x128 + FIXED ( 47432 4368 ) FN ;
- u_vectors.u_address_vector_high.u_macro fakeram_256x128 + FIXED ( 76136 4368 ) FN ;
- u_vectors.u_port_vector_low.u_macro fakeram_256x128 + FIXED ( 47432 97104 ) FN ;
- u_vectors.u_port_vector_high.u_macro fakeram_256x128 + FIXED ( 76136 97104 ) FN ;
- u_vectors.u_protocol_vector.u_macro fakeram7_64x256 + FIXED ( 152688 40848 ) N ;
- g_engine\[0\].u_engine.u_action.u_macro fakeram_256x64 + FIXED ( 190280 57600 ) FN ;
- g_engine\[0\].u_engine.u_counter.u_macro fakeregfile_128x64 + FIXED ( 236784 66000 ) N ;
- g_engine\[1\].u_engine.u_action.u_macro fakeram_256x64 + FIXED ( 129504 141312 ) N ;
- g_engine\[1\].u_engine.u_counter.u_macro fakeregfile_128x64 + FIXED ( 137856 103392 ) N ;
- g_engine\[2\].u_engine.u_action.u_macro fakeram_256x64 + FIXED ( 129504 47808 ) N ;
- g_engine\[2\].u_engine.u_counter.u_macro fakeregfile_128x64 + FIXED ( 137856 9888 ) N ;
END COMPONENTS

BLOCKAGES 1 ;
- PLACEMENT RECT ( 148392 101790 ) ( 247320 185490 ) ;
END BLOCKAGES

END DESIGN
