equiv_make -make_assert gold gate equiv
hierarchy -top equiv

# bits that no RTL drives read as 0 in both copies
setundef -undriven -zero
