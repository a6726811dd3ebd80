# Global route of a placed database for a congestion estimate
# Run as: CONGESTION_DB=DB CONGESTION_OUT=DIR SCE_BUILD=DIR openroad -no_init -threads 4 -exit runs/placement_guides/congestion.tcl

source flow/setup.tcl
source flow/route_settings.tcl

set out $::env(CONGESTION_OUT)
file mkdir $out
read_db $::env(CONGESTION_DB)

# Pin access is left out because it took several minutes per database, so
# the wire lengths come out a little shorter than the flow's.
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_report_file $out/congestion.rpt -verbose -allow_congestion
write_guides $out/route.guide
