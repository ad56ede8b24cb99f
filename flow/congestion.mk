# Routing congestion map of a layout at global route

OPENROAD ?= openroad

%/global_route.congestion.png: %/global_route.def flow/congestion_map.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen CONGESTION_DEF=$< CONGESTION_PNG=$@ \
	  $(OPENROAD) -no_init -exit flow/congestion_map.tcl > $*/global_route.congestion.log 2>&1 \
	  || { tail -20 $*/global_route.congestion.log; exit 1; }
	@grep -e '^congestion:' -e '^Total ' $*/global_route.congestion.log
