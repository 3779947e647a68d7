# 1 GHZ GRADE
# Settings that differ from the 850 MHz grade. Every stage reads them through
# FLOW_OVERRIDES after flow/setup.tcl, so the 850 MHz stages never see them.
set clock_period_ps 1000

# Synthesis maps to LVT alone, because the 850 MHz grade's worst path ran
# through RVT cells. Repair may use SLVT where a path needs it, and the
# project's count holds SLVT to 35% of cells. RVT is barred from repair too,
# since the placement of run r21 had sized 236 flops, some at the start of
# failing paths, to RVT SDFHx2 with 30 ps more clock to output. It stays
# loaded because the port driver of the SDC is an RVT buffer, and the ECO
# stage's delay cell is named outright.
set vt_tags {L R SL}
lappend synth_dont_use *_ASAP7_75t_R *_ASAP7_75t_SL
lappend place_dont_use *_ASAP7_75t_R

set filler_cells {}
set decap_cells {}
foreach vt $vt_tags {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  foreach size {10 6 4 2 1} { lappend decap_cells DECAPx${size}_ASAP7_75t_$vt }
}

# The outline and pins are those of the 850 MHz grade, whose netlist set the
# core at 50%. The floorplan check reports this grade's starting utilization
# and holds it under the placement density.
set utilization_reported 1

# POWER GRID
# At the grade's power, 1.1's grid would drop about 2.1% on both rails. On
# VSS the loss is in the target macros' bars and the single M7 strap of each
# net above them, and on VDD in the M1 and M2 rails between M5 straps beside
# the macro halos. Twice the M7 straps and M5 straps at two thirds of the
# pitch bring both under 1.4% on 1.1's placement. M8 and M9, and so the
# block's supply pins, are unchanged.
set m5_pitch 3.6
set m7_pitch 10.8
