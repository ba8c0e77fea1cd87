name,figure,value
bpc_quad,excepted_endpoints,0
bpc_quad,exceptions,2
bpc_quad,hold_slack_ns,0.00045
bpc_quad,period_ns,8.51
bpc_quad,setup_slack_ns,-1.18454
bpc_quad,timed_endpoints,14734
