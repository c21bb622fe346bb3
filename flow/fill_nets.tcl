# Nets of the near-critical setup paths, which the fill keeps clear of

source $::env(CONFIG)
source $::env(FLOW_DIR)/kit.tcl
set out $::env(OUT_DIR)
set mode $::env(MODE)
set limit $::env(FILL_SLACK)

# Time the mode at the slow corner on the final stage's own extraction
read_db $out/final.odb
read_spef $out/views/${design}_slow.spef
set ::clock_tree_built 1
read_sdc [file join [file dirname $sdc] $mode.sdc]
set_propagated_clock [all_clocks]

# Collect every net of the ten worst paths to each endpoint within the limit, launch clock included
set nets [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 10 \
  -unique_paths_to_endpoint -slack_max $limit]
foreach path_end $paths {
  foreach pin [[$path_end path] pins] {
    set net [$pin net]
    if {$net ne "NULL"} {
      dict set nets [string map {\\ {}} [get_full_name $net]] 1
    }
  }
}
set stream [open $out/fill_nets_$mode.txt w]
puts $stream [join [lsort [dict keys $nets]] \n]
close $stream
puts "fill-nets: $mode, [llength $paths] paths within $limit ns of failing setup, [dict size $nets] nets"
