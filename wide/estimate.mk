# Read count and macro power estimate of release 3.0
