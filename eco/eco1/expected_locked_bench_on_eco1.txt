# ============================================================================
# expected_locked_bench_on_eco1.txt : release 1.3 testbench on ECO 1 RTL
# ============================================================================

# Every run reads ID version 0x02 where 0x01 is expected
test=workload | ID register reads 47430204
test=workload | read ID: got 47430204, expected 47430100 under mask ffffff00
test=mixed | ID register reads 47430204
test=mixed | read ID: got 47430204, expected 47430100 under mask ffffff00
test=random,seed=1 | ID register reads 47430204
test=random,seed=1 | read ID: got 47430204, expected 47430100 under mask ffffff00
test=random,seed=2 | ID register reads 47430204
test=random,seed=2 | read ID: got 47430204, expected 47430100 under mask ffffff00
test=config | ID register reads 47430204
test=config | read ID: got 47430204, expected 47430100 under mask ffffff00
test=config | read ID: got 47430204, expected 47430100 under mask ffffff00
test=malformed | ID register reads 47430204
test=malformed | read ID: got 47430204, expected 47430100 under mask ffffff00
test=reset | ID register reads 47430204
test=reset | read ID: got 47430204, expected 47430100 under mask ffffff00
test=reset | read ID: got 47430204, expected 47430100 under mask ffffff00
test=reset | read ID: got 47430204, expected 47430100 under mask ffffff00
test=reset | read ID: got 47430204, expected 47430100 under mask ffffff00
test=reset | read ID: got 47430204, expected 47430100 under mask ffffff00
test=reset | read ID: got 47430204, expected 47430100 under mask ffffff00
test=hazard | ID register reads 47430204
test=hazard | read ID: got 47430204, expected 47430100 under mask ffffff00
test=idle | ID register reads 47430204
test=idle | read ID: got 47430204, expected 47430100 under mask ffffff00
test=onelane | ID register reads 47430204
test=onelane | read ID: got 47430204, expected 47430100 under mask ffffff00
test=counters | ID register reads 47430204
test=stall | ID register reads 47430204
test=stall | read ID: got 47430204, expected 47430100 under mask ffffff00

# A write of 0 to ITERATIONS stores 16 where 1 is expected: two writes of 0,
# the register map read-back after them, and the read taken with a write of 0
test=config | read ITERATIONS: got 00000010, expected 00000001 under mask ffffffff
test=config | read ITERATIONS: got 00000010, expected 00000001 under mask ffffffff
test=config | read ITERATIONS: got 00000010, expected 00000001 under mask ffffffff
test=config | read ITERATIONS: got 00000010, expected 00000001 under mask ffffffff

# CONTROL.clear also clears STATUS.malformed, which the counters run reads,
# and the stall run after its clear behind a malformed slice
test=counters | read STATUS: got 00000000, expected 00000100 under mask 00000100
test=stall | read STATUS: got 0000002f, expected 00000100 under mask 00000100

# Not a change of ECO 1. The reset operation withdraws a read request in the
# same time step as a reg_clk edge, and this simulator lets the read data
# register load at that edge. The locked testbench on release 1.3 RTL gives
# the same line here, and passes in Verilator.
test=reset | s_axil_rdata 00000010 with rvalid low, last read 00000003
