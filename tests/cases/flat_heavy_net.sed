# Partition output net xin0_code[33] with a hundred times its extracted capacitance

# Move each capacitance of the net two decades up, in whichever form it is written
/^\*P xin0_code\[33\] O$/,/^\*END$/{
  /^\*CAP$/,/^\*RES$/{
    s/e-03$/e-01/
    t
    s/e-04$/e-02/
    t
    s/e-05$/e-03/
    t
    s/e-06$/e-04/
    t
    s/e-07$/e-05/
    t
    s/e-08$/e-06/
    t
    s/e-09$/e-07/
    t
    s/e-10$/e-08/
    t
    s/e-11$/e-09/
    t
    s/ 0\.00\([0-9]*\)$/ 0.\1/
    t
    s/ 0\.0\([1-9]\)\([0-9]*\)$/ \1.\2/
    t
    s/ 0\.\([1-9]\)\([0-9]\)\([0-9]*\)$/ \1\2.\3/
    t
    s/ 0\.\([1-9]\)$/ \10/
  }
}
