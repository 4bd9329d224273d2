# Options of the layout tool's own, which the flow's scripts read from here

# Hold repair pads only the ends that miss its margin, and aims at the margin
# itself. By default laypnr also pads ends that meet the margin narrowly and
# aims past it, which left the fill skid and SRAM write data ends 10 to 30 ps
# above the margin after every stage.
set hold_repair_options {-hold_missed_only -hold_beyond 0}
