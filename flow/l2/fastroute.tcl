# Release 2.0 top global routing layers

# Route as the 1.0 top does, with a quarter of its Metal2 hold-back
# The west column beside strip 0 carries the nets between the north band and the strips' west
# pins, and the repair's tag queue adds 32 of them. With the 1.0 top's 20% the 2.0 top's global
# route overflowed by 8,636 units there, and with 10% by 2,142 (runs/top-l2-02). With the
# denser placement of flow/l2/top_settings.mk, 5% leaves no overflow and 10% leaves 73 units,
# but the antenna repair's incremental route after it still stops on congestion (GRT-0232), so
# this setting alone does not route the 2.0 top. The ECO's route of the whole top takes the
# same setting.
source $::env(PROJECT_ROOT)/flow/scd/fastroute.tcl
set_global_routing_layer_adjustment Metal2 0.05
