# ----------------------------------------------------------------------------
# place.def  Placed synchronizers, one second stage moved far
# ----------------------------------------------------------------------------
# Trimmed from a placed block: u_sync_fabric_cleared with its second stage
# moved 300 um east, and bit 1 of the response FIFO's read pointer
# synchronizer, whose first two stages a buffer and an inverter pair from
# repair join.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saentis_adb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2848780 2140640 ) ;
ROW ROW_0 unithd 4600 5440 N DO 6174 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 4600 2132480 FS DO 6174 BY 1 STEP 460 0 ;
COMPONENTS 8 ;
    - u_sync_fabric_cleared.stage\[0\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1310080 1436160 ) N ;
    - u_sync_fabric_cleared.stage\[1\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_2 + PLACED ( 1610080 1438880 ) FS ;
    - u_response_fifo.u_sync_read_pointer.stage\[0\]\[1\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 923680 1384480 ) FS ;
    - u_response_fifo.u_sync_read_pointer.stage\[1\]\[1\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 923680 1387200 ) N ;
    - u_response_fifo.u_sync_read_pointer.stage\[2\]\[1\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 923680 1389920 ) FS ;
    - rebuffer25837 sky130_fd_sc_hd__buf_2 + SOURCE TIMING + PLACED ( 937480 1381760 ) N ;
    - rebuffer20558 sky130_fd_sc_hd__inv_1 + SOURCE TIMING + PLACED ( 1091120 1411680 ) S ;
    - rebuffer20559 sky130_fd_sc_hd__inv_4 + SOURCE TIMING + PLACED ( 1076860 1408960 ) FN ;
END COMPONENTS
NETS 6 ;
    - u_sync_fabric_cleared.stage\[0\] ( u_sync_fabric_cleared.stage\[0\]$_DFF_PP0_ Q ) ( u_sync_fabric_cleared.stage\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_response_fifo.u_sync_read_pointer.stage\[0\]\[1\] ( u_response_fifo.u_sync_read_pointer.stage\[0\]\[1\]$_DFF_PP0_ Q ) ( rebuffer25837 A ) + USE SIGNAL ;
    - net25837 ( rebuffer25837 X ) ( rebuffer20558 A ) + USE SIGNAL ;
    - net20558 ( rebuffer20558 Y ) ( rebuffer20559 A ) + USE SIGNAL ;
    - net20559 ( rebuffer20559 Y ) ( u_response_fifo.u_sync_read_pointer.stage\[1\]\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_response_fifo.u_sync_read_pointer.stage\[1\]\[1\] ( u_response_fifo.u_sync_read_pointer.stage\[1\]\[1\]$_DFF_PP0_ Q ) ( u_response_fifo.u_sync_read_pointer.stage\[2\]\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
END NETS
END DESIGN
