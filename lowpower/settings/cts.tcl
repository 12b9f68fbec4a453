# leaves aim at 50 ps of slew at SS, so that each drives more pins; the specification's limit
# is 60 ps at TT
set clock_tree_slew 50

# The tree's bound stays near the skew that it reaches. At 30 ps the builder kept 46 ps back
# for legalizing and routing (trial 1). At 55 ps, as the builder proposed, the tree came out at
# 38.9 ps, but the repair on the global routes then upsized 3,018 cells against 1,905 in
# release 2.1 (trial 2); at 40 ps the same tree needed 2,691 and the area fell by 18 um2
# (trial 3). The own check's bound stays 80 ps.
set clock_max_skew 40
