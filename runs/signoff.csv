name,figure,value
demod,hold_slack_ns,0.00155
demod,period_ns,0.714
demod,setup_slack_ns,0.010085
