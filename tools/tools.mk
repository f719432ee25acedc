# Tool command lines

# Synthesis: gatesyn, which sets its own thread count in the script
SYNTH_TOOL := gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3)

# Print the cell count, the area and the timing estimate (FLOW-040) of a
# synthesis log
SYNTH_SUMMARY = grep -E "FLOW-040|^cells|^area" $(1)

# Floorplan, placement and later layout steps: laypnr, which runs the
# OpenROAD scripts in flow/ and reads THREADS from the environment
LAYOUT_TOOL := laypnr
LAYOUT_RUN = $(LAYOUT_TOOL) -exit $(1)

# Clock tree: the tree builder's own options, with the skew bound in ps
CTS_ARGS := -max_skew 30

# Timing views: settings of the layout tool that the view script sources
# before it times the block
VIEW_SETTINGS := tools/views_timing.tcl
