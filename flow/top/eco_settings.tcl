# Functional ECO settings

# The ECO's nets route up to Metal5, so the trunks' TopMetal1 and the
# TopMetal2 straps stay as released.
set eco_top_layer Metal5
set eco_route_passes 12

# The route of the touched nets also takes the nets on or beside the cells
# that it reaches, within this distance in um.
set eco_free_margin 0.5

# The kit's Liberty limits every net to a fanout of 8, the clock and scan
# enable nets that a new flop joins as well.
set eco_fanout_limit 8
