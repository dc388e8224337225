# scan_mode is held by case analysis in every mode, so design repair sees no slew on its net, which
# reaches all four slices from one pin. In T26 its buffer at the pin drove 1.87 ns into the slices'
# scan_mode pins, against their 1.5 ns limit. The net is repaired here as a plain input, and the later
# stages keep the buffers that this adds.
unset_case_analysis [get_ports scan_mode]
