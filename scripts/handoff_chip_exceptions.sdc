# The block's reset pins, as the integration notes give them for each copy

# Every reset of the block is asserted asynchronously and released through a
# synchronizer of its own domain inside the block, whose bound from the block's
# pin is signed off with the block. The block's timing models carry these
# pins as plain setup checks against every clock, so the chip removes them.
set_false_path -through [get_pins u_block/rst_*_n]
