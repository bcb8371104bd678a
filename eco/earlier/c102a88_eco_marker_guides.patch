From c102a88e30701be1e185e1525d5644ca4febe8c0 Mon Sep 17 00:00:00 2001
From: Monaghan-TFI maintainers
 <maintainers@users.noreply.monaghan-tfi.example>
Date: Wed, 23 Dec 2026 00:55:33 +0000
Subject: [PATCH] ECO: repair the route stage's markers too, with new guides
 for the nets they name, and the route stage's Metal5 channel adjustment

Run P (commit 446ad69) left 1 marker after detailed routing and 153 after the first antenna
round, all at x 300-350, y 1450-1550 um, the mouth of the channel of banks 4 and 5 in the west
band (Metal2 and Metal3 spacing and shorts). The ECO ran only on timing or electrical misses and
left any marker as it found it.

- routing.tcl (new): routing_adjustments, the route stage's layers and global-route
  adjustments with Metal5 lowered 60% in the two 9 um bank channels, which the ECO's incremental
  global route lacked; drc_markers, the markers and signal nets of a router report (a missing
  report or a marker without sources is an error).
- eco.tcl: a round runs when its input has markers (the route stage's report, or the one that
  the first round names in 6_eco_1.drc); the nets at those markers lose their wires with the
  touched ones; the router's two extra calls now first give the nets at the markers left new
  guides.
---
 Makefile                 |  2 +-
 flow/scripts/eco.tcl     | 56 +++++++++++++++++++++++++++++++------
 flow/scripts/routing.tcl | 60 ++++++++++++++++++++++++++++++++++++++++
 3 files changed, 108 insertions(+), 10 deletions(-)
 create mode 100644 flow/scripts/routing.tcl

diff --git a/Makefile b/Makefile
index 9800863..b9b756e 100644
--- a/Makefile
+++ b/Makefile
@@ -69,7 +69,7 @@ $(BUILD)/route_settings.txt: FORCE
 	@echo "ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)" > $@.new
 	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
 $(eval $(call inputs,route,$(BUILD)/4_cts.odb $(BUILD)/route_settings.txt $(SCRIPTS)/load.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/route.tcl $(SCRIPTS)/drivers.tcl $(SCRIPTS)/summary.tcl $(SDC_FILE)))
-$(eval $(call inputs,eco,$(BUILD)/5_route.odb $(BUILD)/route_settings.txt $(SCRIPTS)/load.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/extract.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/drivers.tcl $(SCRIPTS)/summary.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)))
+$(eval $(call inputs,eco,$(BUILD)/5_route.odb $(BUILD)/route_settings.txt $(SCRIPTS)/load.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/extract.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/routing.tcl $(SCRIPTS)/drivers.tcl $(SCRIPTS)/summary.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)))
 $(eval $(call inputs,names,$(BUILD)/6_eco.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/names.tcl))
 $(eval $(call inputs,report,$(BUILD)/final.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/extract.tcl $(SCRIPTS)/report.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)))
 $(eval $(call inputs,gds,$(BUILD)/final.def))
diff --git a/flow/scripts/eco.tcl b/flow/scripts/eco.tcl
index f8ae807..54b1365 100644
--- a/flow/scripts/eco.tcl
+++ b/flow/scripts/eco.tcl
@@ -5,6 +5,7 @@ set ::clock_tree_built 1
 source [file dirname [info script]]/load.tcl
 source [file dirname [info script]]/summary.tcl
 source [file dirname [info script]]/drivers.tcl
+source [file dirname [info script]]/routing.tcl
 # the ECO runs in rounds (Makefile): the first on the routed database, the second on the first's
 # result, extracted again, for what the first one's rerouting raised: run L's one round left two
 # nets at 305.7 and 304.2 fF against 300, whose rerouted wires had grown by over 15% (runs/r08)
@@ -15,6 +16,20 @@ puts "eco: $eco_tag, $eco_input.odb to $eco_output.odb"
 open_stage $eco_input.odb
 set block [ord::get_db_block]
 
+# the router's markers on the input: the route stage's report, or the one that the first round
+# names (ECO_OUTPUT.drc); a round repairs the layout when any are left, even with timing met
+set eco_report $build/reports/${eco_tag}_drc.rpt
+file delete $eco_report $build/$eco_output.drc
+if {$eco_input eq "5_route"} {
+  set input_report $build/reports/route_drc.rpt
+} else {
+  set file [open $build/$eco_input.drc]
+  set input_report [string trim [read $file]]
+  close $file
+}
+lassign [drc_markers $input_report $block] markers_in marker_nets
+puts "eco: $markers_in router markers on $eco_input.odb ($input_report), on [dict size $marker_nets] signal nets"
+
 set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 sg13g2_buf_1}
 set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
 
@@ -48,7 +63,8 @@ puts [format "eco: before, setup %.3f ns, hold %.3f ns, %d slew and capacitance
 
 set margin_setup 0.0
 set margin_hold 0.02
-if {$setup < $margin_setup || $hold < 0.0 || $electrical > 0} {
+set output_report $input_report
+if {$setup < $margin_setup || $hold < 0.0 || $electrical > 0 || $markers_in > 0} {
   # each cell's master and place before the edits
   set before [dict create]
   foreach inst [$block getInsts] {
@@ -76,8 +92,7 @@ if {$setup < $margin_setup || $hold < 0.0 || $electrical > 0} {
 
   remove_fillers
   # the route stage's layers and adjustment, which a new session does not keep
-  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
-  set_global_routing_layer_adjustment Metal2-Metal5 0.25
+  routing_adjustments $block $sram
   global_route -start_incremental
   # no repair_design here: on the extracted loads it mended 441 of 1,172 slew and capacitance
   # misses, touched 1,741 nets, and the router then ended the ECO at 1,064 violations where the
@@ -152,6 +167,10 @@ if {$setup < $margin_setup || $hold < 0.0 || $electrical > 0} {
       }
     }
   }
+  # the nets at the input's markers are routed again too
+  dict for {name net} $marker_nets {
+    dict set touched $name $net
+  }
   set destroyed 0
   dict for {name net} $touched {
     if {[$net getSigType] in {POWER GROUND}} continue
@@ -161,21 +180,35 @@ if {$setup < $margin_setup || $hold < 0.0 || $electrical > 0} {
       incr destroyed
     }
   }
-  puts "eco: [dict size $touched] nets touched, $destroyed wires removed"
+  puts "eco: [dict size $touched] nets touched ([dict size $marker_nets] at markers), $destroyed wires removed"
   global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/${eco_tag}_congestion.rpt
 
   filler_placement $fillers
   global_connect
   check_placement -verbose
-  detailed_route -output_drc $build/reports/${eco_tag}_drc.rpt -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)
+  detailed_route -output_drc $eco_report -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)
   puts "eco: [detailed_route_num_drvs] router violations left"
-  # markers left: the router starts again on its own wires, twice at most (a trial on run K's
-  # routed database ended the first call at 338, runs/r07)
+  # markers left: the router starts again, twice at most (a trial on run K's routed database
+  # ended the first call at 338, runs/r07), and the nets that the markers name lose their wires
+  # and get new guides first, since markers at the mouth of the channel of banks 4 and 5 stood
+  # through the router's own passes in runs F, N and trial 9e (runs/r09)
   foreach round {1 2} {
     if {[detailed_route_num_drvs] == 0} break
-    detailed_route -output_drc $build/reports/${eco_tag}_drc.rpt -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)
-    puts "eco: [detailed_route_num_drvs] router violations left after round [expr {$round + 1}]"
+    lassign [drc_markers $eco_report $block] count nets
+    global_route -start_incremental
+    set destroyed 0
+    dict for {name net} $nets {
+      set wire [$net getWire]
+      if {$wire ne "NULL"} {
+        odb::dbWire_destroy $wire
+        incr destroyed
+      }
+    }
+    global_route -end_incremental -allow_congestion
+    detailed_route -output_drc $eco_report -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)
+    puts "eco: round [expr {$round + 1}], $count markers, $destroyed nets routed again: [detailed_route_num_drvs] router violations left"
   }
+  set output_report $eco_report
 
   # no antenna round here: after repair_antennas the router refused the ECO's guides as
   # congested (DRT-0352, r06); the nets over the ratio stand in the sign-off's antenna check
@@ -186,5 +219,10 @@ if {$setup < $margin_setup || $hold < 0.0 || $electrical > 0} {
 }
 check_antennas -report_file $build/reports/${eco_tag}_antenna.rpt
 
+# the report that holds the output's markers, for the next round
+set file [open $build/$eco_output.drc w]
+puts $file $output_report
+close $file
+
 save_stage $eco_output.odb
 write_def $build/final.def
diff --git a/flow/scripts/routing.tcl b/flow/scripts/routing.tcl
new file mode 100644
index 0000000..ea9ab58
--- /dev/null
+++ b/flow/scripts/routing.tcl
@@ -0,0 +1,60 @@
+# Routing settings and router markers shared by the ECO (eco.tcl) with the route stage.
+
+# The route stage's layers and global-route adjustments, which a new session does not keep:
+# every layer at 0.25, and Metal5 lowered by 60% over the 9 um channels between the back-to-back
+# banks 1-2 and 5-6, which carry Metal5 only (route.tcl gives the reason, runs/r09)
+proc routing_adjustments {block sram} {
+  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
+  set_global_routing_layer_adjustment Metal2-Metal5 0.25
+  set banks {}
+  foreach inst [$block getInsts] {
+    if {[[$inst getMaster] getName] ne $sram} continue
+    if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
+      error "routing: no bank number in [$inst getName]"
+    }
+    lappend banks [list $index [$inst getBBox]]
+  }
+  set banks [lsort -integer -index 0 $banks]
+  if {[llength $banks] != 8} {
+    error "routing: expected 8 banks of $sram, found [llength $banks]"
+  }
+  set dbu [$block getDbUnitsPerMicron]
+  foreach {lower upper} {1 2 5 6} {
+    set below [lindex $banks $lower 1]
+    set above [lindex $banks $upper 1]
+    set channel [list [expr {min([$below xMin], [$above xMin]) / double($dbu)}] [expr {[$below yMax] / double($dbu)}] \
+      [expr {max([$below xMax], [$above xMax]) / double($dbu)}] [expr {[$above yMin] / double($dbu)}]]
+    puts [format "routing: Metal5 capacity lowered by 60%% over banks %d-%d channel %s" $lower $upper $channel]
+    set_global_routing_region_adjustment $channel -layer Metal5 -adjustment 0.6
+  }
+}
+
+# The markers in a detailed router's report (-output_drc): their number and the signal nets
+# they name. A missing report, or a marker without a source line, is an error, not a count of 0.
+proc drc_markers {report block} {
+  if {![file exists $report]} {
+    error "routing: no router report $report"
+  }
+  set file [open $report]
+  set count 0
+  set sources 0
+  set nets [dict create]
+  while {[gets $file line] >= 0} {
+    if {[regexp {^\s*violation type:} $line]} {
+      incr count
+    } elseif {[regexp {^\s*srcs:(.*)$} $line - names]} {
+      incr sources
+      foreach name [regexp -all -inline {\S+} $names] {
+        if {![regexp {^net:(.+)$} $name - net_name]} continue
+        set net [$block findNet $net_name]
+        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
+        dict set nets $net_name $net
+      }
+    }
+  }
+  close $file
+  if {$sources != $count} {
+    error "routing: $count markers but $sources source lines in $report"
+  }
+  list $count $nets
+}
-- 
2.47.3

