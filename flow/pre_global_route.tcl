# Global routing capacity

# Give the router more of Metal2 and Metal3 than the placer's estimate reserves. The descriptor
# and read buses cross the SRAM block on Metal5 and in its channels, and with the placement
# settings (0.65 and 0.5) the router still had 56,000 tracks of overflow there after five
# rounds; with these it had none after eleven (run 07). Run 09, placed with the corners' wire
# estimates and about 700 more repair buffers, ended its sixty rounds with 2 tracks of overflow on
# Metal3 at 0.25, so Metal3 keeps 0.2. In run 14 the buses between the writer and the timing
# loop crossed the SRAM block on Metal5 and took their north-south jogs over the SRAMs, where no
# vertical layer is free, since the columns beside the block had no vertical room left: the
# route kept over 4,700 tracks of overflow after 15 rounds. Metal2 and Metal4 therefore keep less
# in reserve, and Metal5 none. With the spine (run 15) about 105 tracks of overflow stayed
# horizontal in the west part of channel B at 0.2 on Metal3, and 6 at its west mouth at 0.1, so
# Metal3 keeps 0.05.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
