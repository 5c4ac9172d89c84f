# the second core reset synchronizer flop loses its scan enable, which cuts its chain in shift
/ \\core_reset_sync\.stage\[1\]\$_DFF_P_ /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
