# slew, capacitance and fanout repair, with laypnr's own option that also buffers inputs held by case analysis
repair_design -case_ports
