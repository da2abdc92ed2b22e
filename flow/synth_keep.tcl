# Bank pair registers stay one set a pair
select -assert-min 32 dbf_bank_pair*/t:$*dff*
setattr -set keep 1 dbf_bank_pair*/t:$*dff*
select -clear
