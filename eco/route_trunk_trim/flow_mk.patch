diff --git a/flow/flow.mk b/flow/flow.mk
index edc9b51..28e3d96 100644
--- a/flow/flow.mk
+++ b/flow/flow.mk
@@ -24,6 +24,10 @@ TRUNK_DETOUR_OUTLINES := l
 GRT_DETOURS    := $(if $(filter $(OUTLINE),$(TRUNK_DETOUR_OUTLINES)),flow/global_route_detours.tcl)
 GRT_INPUTS     += $(GRT_DETOURS)
 ROUTE_INPUTS   := flow/final_report.tcl
+# Outlines whose routed trunks are trimmed before the fill cells go in (flow/route_trunk_trim.tcl), a stage with a
+# stamp of its own after detailed routing.
+ROUTE_TRIM_OUTLINES := l
+ROUTE_TRIM     := $(if $(filter $(OUTLINE),$(ROUTE_TRIM_OUTLINES)),flow/route_trunk_trim.tcl)
 
 # Each stage's stamp takes the sections of flow/config.mk that no earlier stage reads, named by the first
 # word of their heading (a comment after a blank line), so that a late setting reruns only the later stages.
@@ -53,6 +57,7 @@ STAMP_INPUTS_place     = $(STAMPS)/floorplan.sha $(PLACE_INPUTS) $(STAMPS)/confi
 STAMP_INPUTS_cts       = $(STAMPS)/place.sha $(CTS_INPUTS) $(STAMPS)/config.cts
 STAMP_INPUTS_grt       = $(STAMPS)/cts.sha $(GRT_INPUTS) $(STAMPS)/config.grt
 STAMP_INPUTS_route     = $(STAMPS)/grt.sha $(ROUTE_INPUTS) $(STAMPS)/config.route
+STAMP_INPUTS_trim      = $(STAMPS)/route.sha $(ROUTE_TRIM) $(STAMPS)/config.trim
 
 $(STAMPS)/%.sha: FORCE
 	@mkdir -p $(STAMPS)
@@ -85,8 +90,11 @@ $(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/cts.sha
 $(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMPS)/grt.sha
 	$(ORFS) do-5_1_grt $(if $(GRT_DETOURS),POST_GLOBAL_ROUTE_TCL=$(CURDIR)/$(GRT_DETOURS))
 
-$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_1_grt.odb $(STAMPS)/route.sha
-	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
+$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(STAMPS)/route.sha
+	$(ORFS) do-5_2_route
+
+$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_2_route.odb $(if $(ROUTE_TRIM),$(STAMPS)/trim.sha)
+	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc $(if $(ROUTE_TRIM),PRE_FILLCELL_TCL=$(CURDIR)/$(ROUTE_TRIM))
 	$(ORFS) do-finish do-gds
 
 synth: $(FLOW_RESULTS)/1_synth.odb
