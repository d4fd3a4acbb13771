# Add a tie cell whose output net reaches nothing
/^COMPONENTS [0-9]* ;$/a\
    - dead_tie sg13g2_tielo + PLACED ( 100000 100000 ) N ;
/^NETS [0-9]* ;$/a\
    - dead_tie_net ( dead_tie L_LO ) + USE SIGNAL ;
