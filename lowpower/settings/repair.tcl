# The recovery downsizes in chunks of 100 cells, not 2,000: with the whole-chunk rollback, one
# cell that lowers the worst slack sends its chunk back, and at 2,000 the recovery on trial 4's
# global routes downsized no cell at all. At 250 it downsized 6,916 and at 100 8,246, and the
# cell area fell from 9,190 to 9,170 um2 (trials 4 and 6).
set recover_chunk 100
