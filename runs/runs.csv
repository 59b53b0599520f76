run,date,stage reached,WNS (ps),TNS (ps),worst hold (ps),overflow (gcell edges),DRC count,cell area (um2),placed cells
F1,2026-12-22,macro placement,,,,,,,
F2,2026-12-22,macro placement,,,,,,,
P1,2026-12-22,placement checks,9.3,0,,,,6174,
P2,2026-12-22,placement checks,9.3,0,,,,6174,
P3,2026-12-22,placed,13.7,0,,,,6174,26607
C1,2026-12-23,clock tree,27.5,0,20.0,,,,
C2,2026-12-23,clock tree,26.8,0,20.0,,,,
L1,2026-12-23,global route (no pin access),,,,,,,
L2,2026-12-23,detailed route,,,,9,1060,,
L3,2026-12-23,detailed route,,,,14,881,,
L4,2026-12-23,final,33.0,0,6.3,13,0,7168,
L5,2026-12-23,final,31.6,0,13.2,2,0,7175,
L6,2026-12-23,final,31.9,0,8.8,2,0,7150,
L7,2026-12-23,final,32.1,0,15.0,2,0,7162,33905
L8,2026-12-23,final,29.2,0,14.4,1,0,7173,33905
L9,2026-12-23,final,29.2,0,10.9,1,0,7178,34107
L10,2026-12-23,final,23.7,0,17.0,0,0,7150,33807
L11,2026-12-23,final,,0,,0,0,,
L12,2026-12-23,final,26.7,0,14.3,0,0,7146,
L13,2026-12-23,final,23.0,0,13.9,0,0,7146,33854
E1,2026-12-23,final (ECO on L13),29.4,0,14.1,0,0,7172,34040
E2,2026-12-23,final (ECO on L13),28.6,0,13.8,0,,,
E3,2026-12-23,final (ECO on L13),23.0,0,13.8,0,,,
E4,2026-12-23,final (ECO on L13),23.0,0,13.9,0,0,7170,34009
SP1,2026-12-24,final (spare cells on E4),22.7,0,13.9,0,0,7256,34765
SE1,2026-12-24,final (single-shot in the metal of SP1),22.7,0,13.9,0,0,7256,34765
ST1,2026-12-24,timing study of SE1 at 909.1 ps (5% OCV),-66.2,-6863.9,13.9,,,,
ST2,2026-12-24,timing study of SE1 at 833.3 ps (5% OCV),-139.0,-50127.5,13.9,,,,
GL1,2026-12-25,final (1.1 GHz grade of release 1.3's function at 909 ps),24.8,0,13.1,0,0,7194,34321
ST3,2026-12-25,timing study of SE1 at 909.0 ps (5% OCV; GL1 in the same session +24.8),-66.3,-6891.3,,,,,
RT1,2026-12-25,final (release 2.1 at 1.0 GHz; old notch keep-out; outline 160.38 by 106.92 um from the netlist),27.3,0,15.7,0,0,,
RT2,2026-12-25,global route (release 2.1 at 1.1 GHz; old notch keep-out; outline 160.38 by 106.92 um); stopped on 1 overflowing edge,,,,1,,,
RT3,2026-12-25,final (release 2.1 at 1.0 GHz; new notch keep-out; outline 160.38 by 106.92 um; pins moved),27.3,0,16.3,0,0,,
RT4,2026-12-25,final (release 2.1 at 1.1 GHz; new notch keep-out; outline 160.38 by 106.92 um; pins moved),25.4,0,12.2,0,0,,
RL1,2026-12-25,final (release 2.1 at 1.0 GHz; new notch keep-out; frozen outline),26.5,0,9.3,0,0,7197,34277
RG1,2026-12-25,final (release 2.1 at 1.1 GHz; new notch keep-out; frozen outline),27.4,0,12.0,0,0,7215,34301
RL2,2026-12-26,final (release 2.2 at 1.0 GHz; release 2.1's flow and frozen outline),24.4,0,12.0,0,0,7152,33897
RG2,2026-12-26,final (release 2.2 at 1.1 GHz; release 2.1's flow and frozen outline),24.8,0,12.0,0,0,7171,33957
