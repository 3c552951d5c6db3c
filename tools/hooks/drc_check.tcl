# the router's rule check of the wires in place, with laypnr's own option that routes nothing
# The caller sets drc_report.
detailed_route -check_only -output_drc $drc_report -verbose 1
