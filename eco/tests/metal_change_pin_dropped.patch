deliberate test bug: the metal-only change loses one pin, so that bit 5 of
entry 0 keeps loading the chain's beat when no beat follows

--- a/eco/dump_beat.eco
+++ b/eco/dump_beat.eco
@@ -41,7 +41,6 @@
 rewire _065879_/A2 net1058 eco_take_chain_n
 rewire _065885_/A2 net1058 eco_take_chain_n
 rewire _065891_/A2 net1058 eco_take_chain_n
-rewire _065897_/A2 net1058 eco_take_chain_n
 rewire _065903_/A2 net1058 eco_take_chain_n
 rewire _065909_/A2 net1058 eco_take_chain_n
 rewire _065915_/A2 net1058 eco_take_chain_n
