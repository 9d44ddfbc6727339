# Traversal partition settings

set top traversal_partition

# Scan
# Reset synchronizer flops stay out of the chains. Four chains run on clk, each beginning and ending
# on the flops nearest its own scan_in and scan_out pins.
set scan_exclude {*reset_sync*}
set scan_sync_first {*sync*stage1*}
set scan_chains {clk {0 1 2 3}}
set scan_chain_end port

# Restitch the chains by clock leaf once the tree is built
set scan_restitch_after_tree 1

# Outline
# The core holds the synthesized cells with 28% growth, plus the macros, at 54% utilization. A sixth
# of the cells are flops, so scan alone adds 14%, placement repair about 10% and the tree and hold
# buffers about 4%. Once frozen from a routed partition, core_outline holds {width height} of the
# core in um.
# The placed partition held 6,982 um2 of cells, and the tree stage added about 1,130 um2, most of it
# hold buffers on scan links, which the chains stitched by clock leaf are expected to cut to about
# 500 um2. With 4,517 um2 of macros and 82 um2 of taps, 12,100 um2 at 54% need a core of 22,400 um2,
# so 122.58 x 183.60 um (227 x 10 sites by 340 double rows).
set target_utilization 0.54
set growth 1.28
set core_outline {122.58 183.60}
set minimum_core_width 100.0

# Free rows beside the south-half pins
set east_room_width 12.0

# Power grid
# M1 and M2 follow the rows, M5 runs north-south and M6 east-west, and the M6 straps are the supply pins.
# The M5 straps start 3 um in, so that the last pair lies just inside the east edge, where the clock
# input's root buffers sit. At an offset of 0.3 um the edge was fed along the rails alone, and the
# root buffers read the worst drop of the partition.
set pdn_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 3.0}
set pdn_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# Placement
# The first detailed route (run C02) met 21,988 violations, mostly M2 end-of-line keep-outs and shorts
# and M3 spacing, where placed cells filled up to 83% of 10 um bins. Every legalization therefore
# keeps one free site beside each cell. Padding global placement as well (run C03) spread the port
# registers away from their pins and cost 18 ps of setup and 0.7 points of utilization after the tree.
set place_density 0.60
set detail_padding 1

