# Deliberate test fault: turns the first placed RVT cell of a DEF into its SLVT twin
!done && $1 == "-" && $3 ~ /_ASAP7_75t_R$/ { sub(/_ASAP7_75t_R$/, "_ASAP7_75t_SL", $3); done = 1 }
{ print }
