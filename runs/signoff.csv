name,figure,value
xbar-a,excepted_endpoints,0
xbar-a,exceptions,2
xbar-a,hold_slack_ns,-0.004583
xbar-a,period_ns,1.2195
xbar-a,setup_slack_ns,-0.018727
xbar-a,timed_endpoints,39278
