# ============================================================================
# expected_bench_on_release.txt : ECO 1 testbench on release 1.3 RTL
# ============================================================================

# Every run reads ID version 0x01 where 0x02 is expected
test=workload | ID register reads 47430104
test=workload | read ID: got 47430104, expected 47430200 under mask ffffff00
test=mixed | ID register reads 47430104
test=mixed | read ID: got 47430104, expected 47430200 under mask ffffff00
test=random,seed=1 | ID register reads 47430104
test=random,seed=1 | read ID: got 47430104, expected 47430200 under mask ffffff00
test=random,seed=2 | ID register reads 47430104
test=random,seed=2 | read ID: got 47430104, expected 47430200 under mask ffffff00
test=config | ID register reads 47430104
test=config | read ID: got 47430104, expected 47430200 under mask ffffff00
test=config | read ID: got 47430104, expected 47430200 under mask ffffff00
test=malformed | ID register reads 47430104
test=malformed | read ID: got 47430104, expected 47430200 under mask ffffff00
test=reset | ID register reads 47430104
test=reset | read ID: got 47430104, expected 47430200 under mask ffffff00
test=reset | read ID: got 47430104, expected 47430200 under mask ffffff00
test=reset | read ID: got 47430104, expected 47430200 under mask ffffff00
test=reset | read ID: got 47430104, expected 47430200 under mask ffffff00
test=reset | read ID: got 47430104, expected 47430200 under mask ffffff00
test=reset | read ID: got 47430104, expected 47430200 under mask ffffff00
test=hazard | ID register reads 47430104
test=hazard | read ID: got 47430104, expected 47430200 under mask ffffff00
test=idle | ID register reads 47430104
test=idle | read ID: got 47430104, expected 47430200 under mask ffffff00
test=onelane | ID register reads 47430104
test=onelane | read ID: got 47430104, expected 47430200 under mask ffffff00
test=counters | ID register reads 47430104
test=stall | ID register reads 47430104
test=stall | read ID: got 47430104, expected 47430200 under mask ffffff00

# A write of 0 to ITERATIONS stores 1 where 16 is expected: two writes of 0,
# the register map read-back after them, and the read taken with a write of 0
test=config | read ITERATIONS: got 00000001, expected 00000010 under mask ffffffff
test=config | read ITERATIONS: got 00000001, expected 00000010 under mask ffffffff
test=config | read ITERATIONS: got 00000001, expected 00000010 under mask ffffffff
test=config | read ITERATIONS: got 00000001, expected 00000010 under mask ffffffff

# The last write of 0 before the two-crossing slice, and the slice solved with
# one iteration (charges 30 and 188) where sixteen give 155 and 964
test=config | read ITERATIONS: got 00000001, expected 00000010 under mask ffffffff
test=config | result 358: got ec000016ec00001e last 0, expected ec000016ec00009b last 0
test=config | result 359: got ec000016ec0100bc last 0, expected ec000016ec0103c4 last 0

# CONTROL.clear leaves STATUS.malformed set: with four lanes busy, after the
# clear at the end of the malformed run, after the counters run's clear, and
# after the stall run's clear behind a malformed slice
test=malformed | read STATUS: got 0000012f, expected 0000002f under mask 0000013f
test=malformed | read STATUS: got 00000100, expected 00000000 under mask ffffffff
test=counters | read STATUS: got 00000100, expected 00000000 under mask 00000100
test=stall | read STATUS: got 0000012f, expected 00000000 under mask 00000100

# Not a change of ECO 1. The reset operation withdraws a read request in the
# same time step as a reg_clk edge, and this simulator lets the read data
# register load at that edge. The locked testbench on release 1.3 RTL gives
# the same line here, and passes in Verilator.
test=reset | s_axil_rdata 00000010 with rvalid low, last read 00000003
