# Read error request held for one fabric cycle instead of until its acknowledge
s/request <= raise || (request && !ack_fab);/request <= raise;/
