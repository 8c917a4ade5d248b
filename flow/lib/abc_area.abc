strash
dch
map -B 0.9
topo
stime -c
buffer -c
upsize -c
dnsize -c
