--- a/flow/6_eco.tcl	2026-12-26 13:30:32.551150695 +0000
+++ b/flow/6_eco.tcl	2026-12-26 13:30:32.818879666 +0000
@@ -379,8 +379,9 @@
     set single_net_markers 0
     foreach {all type sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs:([^\n]*)} $report] {
       set names {}
+      # names keep the database's escapes, so that findNet and the routed list match
       foreach source [regexp -all -inline {net:\S+} $sources] {
-        lappend names [string map {\\ {}} [string range $source 4 end]]
+        lappend names [string range $source 4 end]
       }
       set touches 0
       foreach name $names {
