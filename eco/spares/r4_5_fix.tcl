# review row R4-5 on the directory's spares, in metal alone; eco/spares/metal.tcl runs it

# spares taken, where the fix was timed
# A map made again may give these names to other sites, so the script stops on a spare that has moved.
take_spares {
  spare_vc1_aoi22_0 200.340 28.080
  spare_vc1_sdff_1 197.694 30.510
  spare_vc2_nand2_2 174.636 15.390
}

# nets of the fix
new_nets {r4_5_full_or_spare r4_5_flight_spare_n r4_5_flight_counted_n}

# head_needs_read without the spare match
# The AND takes its first input's net on its second input too, so it passes that net alone.
rewire remap5133 B _08998_ _08951_

# notice_priority also for a writeback done of the spare's line
# The AO331 ands head_needs_read with two inputs that held the queue-full pair. Both now take the AOI22's
# queue_count == 2 || head_spare_done, made from the inverted spare match and both count bits.
rewire spare_vc1_aoi22_0 A1 _08951_ spare_vc1_lo
rewire spare_vc1_aoi22_0 B1 _08951_ spare_vc1_lo
rewire spare_vc1_aoi22_0 A2 _07009_ spare_vc1_lo
rewire spare_vc1_aoi22_0 B2 _10788_ spare_vc1_lo
rewire spare_vc1_aoi22_0 Y r4_5_full_or_spare ""
rewire _31936_ A2 r4_5_full_or_spare _09000_
rewire _31936_ A3 r4_5_full_or_spare _07008_

# flight_spare on the victim queue's leaf clock
# The flop follows u_victims.flight_ways[1] in scan chain 0, so the chain's polarity flips after it and the chain
# list must name it there.
rewire spare_vc1_sdff_1 D _14408_ spare_vc1_lo
rewire spare_vc1_sdff_1 CLK clknet_leaf_86__08085_ spare_vc1_lo
rewire spare_vc1_sdff_1 SE net3208 spare_vc1_lo
rewire spare_vc1_sdff_1 SI _06421_ spare_vc1_lo
rewire spare_vc1_sdff_1 QN r4_5_flight_spare_n ""
rewire {u_victims.queue\[0\]\[2\]$_DFFE_PP_} SI r4_5_flight_spare_n _06421_
chain_insert {u_victims.flight_ways\[1\]$_DFFE_PP_} spare_vc1_sdff_1

# flight_down without the spare's own read
rewire spare_vc2_nand2_2 A net799 spare_vc2_lo
rewire spare_vc2_nand2_2 B r4_5_flight_spare_n spare_vc2_hi
rewire spare_vc2_nand2_2 Y r4_5_flight_counted_n ""
rewire _37066_ A r4_5_flight_counted_n net800


# every way that holds the line cleared by its writeback done (design review, R8-3)
# The NOR3 makes way 1's clear from way 1's hit and way 0's hit. With the second input on the tie net it passes way
# 1's hit alone, so a duplicate held in both ways of its set is ended by one writeback done.
rewire remap5182 B spare_vc2_lo _25472_
