# Cell mirroring

# Run optimize_mirroring in a session that has only read the database. In the
# session that repaired the placement it flips a few cells differently from run
# to run (17,383 against 17,381 on one legalized tree database), while a fresh
# session repeats to the byte at any thread count.
set_thread_count $::env(NUM_THREADS)
read_db $::env(FLOW_DESIGN)
optimize_mirroring
write_db $::env(FLOW_DESIGN).tmp
file rename -force $::env(FLOW_DESIGN).tmp $::env(FLOW_DESIGN)
