# Tie the first scan data pin of the netlist low, which cuts its chain in two
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
