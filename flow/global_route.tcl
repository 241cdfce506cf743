# Global route settings

source $::env(FLOW_DIR)/detail_place.tcl

# Apply the router's own repair settings to the repair after global routing
if { [info exists ::env(REPAIR_HOOK_TCL)] } {
  source $::env(REPAIR_HOOK_TCL)
}

# Set the layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# Keep the clock nets on met4 and met5
# Their trunks and their doubled spacing filled the last met3 tracks in the band under the top banks,
# where the datapath's buses run east and west, and left two edges short at 10.20 ns. met5 is 2% used.
set_routing_layers -clock met4-$::env(MAX_ROUTING_LAYER)

# Reserve room for the detailed router
# These are set here and not in the floorplan, because the placer reads them there and spreads the
# cells of a flat block as if every layer were this short of room. With 0.40 on met1, outline b's
# datapath, where the template coefficients reach the filter and the subtraction loop, was one track
# short at a single gcell edge. Release 2.0's netlist left two to three vertical edges one track
# short in outline b, just above the east mouth of the channel under bank 5, where the buses leave
# the channel past the via stacks of the met4 straps. A soft placement density of 0.33 only moved
# such edges elsewhere. met2 and met4 are a fifth and a tenth used, so their reserve is cut to 0.10
# and none. A region with no reserve over the mouth alone drew the wires to its edge. At 10.20 ns the
# repaired filter left one horizontal edge over its pair adders a track short on met1 in outline a,
# with met1 13% used, so its reserve is 0.25, and met3 keeps 0.05.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.10
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.0
set_global_routing_layer_adjustment met5 0.1

# Keep signal wires off met5 over the macros
# A run across a macro ends at an SRAM pin with 0.06 um2 of gate area, far from any row where a diode
# could stand, so it breaks the antenna rule beyond repair. The nets go round through the channels.
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    set_global_routing_region_adjustment $region -layer met5 -adjustment 1.0
  }
}
