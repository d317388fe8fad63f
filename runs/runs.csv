run,rtl,lanes,stage,cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
trial_placement_1,cdd0550,6,placement,314732,-0.70,-15.96,-0.70,none at estimate,not routed,6175286,trial_placement.rst
trial_placement_2,cdd0550,6,placement,314056,-0.21,-0.27,-0.71,none at estimate,not routed,6172915,trial_placement.rst
trial_placement_3,cdd0550,6,placement,314640,-0.15,-0.18,-0.70,none at estimate,not routed,6178759,trial_placement.rst
