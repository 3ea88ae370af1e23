# Written by flow/duplicate.tcl after detailed placement; slacks are setup slacks at the slow corner
register,copy,loads,loads_moved,slack_before_ps,slack_after_ps,copy_slack_after_ps
