# a second event register after the masked one
s/^  logic \[31:0\] ringlet_events;$/&\n  logic [31:0] ringlet_early;/
s/^\(\s*\)ringlet_events <= '0;/\1ringlet_early <= '0;\n&/
s/^\(\s*\)ringlet_events <= \({evt_ringlet1, evt_ringlet0} & ~ringlet_clear;\)/\1ringlet_early <= \2\n\1ringlet_events <= ringlet_early;/
s/^\(\s*assign ringlet_load = .*\);$/\1 || |ringlet_early;/
