import csv,sys
parts=[(209.76,1198.26,1629.6,2328.48),(1689.6,1198.26,3109.44,2328.48),(209.76,8.4,1629.6,1138.62),(1689.6,8.4,3109.44,1138.62)]
def inside(r):
    cx=(r[0]+r[2])/2; cy=(r[1]+r[3])/2
    return any(a<=cx<=c and b<=cy<=d for a,b,c,d in parts)
rows=[tuple(map(float,r)) for r in list(csv.reader(open(sys.argv[1])))[1:]]
rows=[r for r in rows if not inside(r)]
wins={'u_sector0 NW (170-250,2300-2370)':(170,2300,250,2370),
      'west mouth (170-250,1120-1220)':(170,1120,250,1220),
      'u_sector1 NE (3090-3170,2300-2370)':(3090,2300,3170,2370),
      'east mouth (3070-3170,1120-1220)':(3070,1120,3170,1220),
      'north edge (2550-2650,2450-2589)':(2550,2450,2650,2589)}
for name,(a,b,c,d) in wins.items():
    v=[r[4] for r in rows if r[0]>=a and r[2]<=c and r[1]>=b and r[3]<=d]
    if v: print(f"{name:40s} gcells {len(v):4d} mean {sum(v)/len(v):6.1f}% max {max(v):6.1f}% over90 {sum(x>90 for x in v)}")
allv=[r[4] for r in rows if r[4]>0]
print("outside partitions: gcells",len(allv),"over 100%:",sum(x>100 for x in allv), "over 90%:", sum(x>90 for x in allv), "mean %.1f"%(sum(allv)/len(allv)))
