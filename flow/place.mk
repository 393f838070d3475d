# Placement and repair settings

# Global placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Repair
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Reports
export SKIP_REPORT_METRICS = 1
