# Bench case of release 3.0
