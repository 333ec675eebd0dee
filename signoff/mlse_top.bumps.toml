# Written by flow/top/pdn.tcl from the M9 straps of the top's grid.
[power]
sources.VDD = [
    ["M9", 22.000, 9.000],
    ["M9", 22.000, 13.000],
    ["M9", 22.000, 17.000],
    ["M9", 22.000, 21.000],
    ["M9", 14.000, 9.000],
    ["M9", 14.000, 13.000],
    ["M9", 14.000, 17.000],
    ["M9", 14.000, 21.000],
    ["M9", 22.000, 59.000],
    ["M9", 22.000, 63.000],
    ["M9", 22.000, 67.000],
    ["M9", 22.000, 71.000],
    ["M9", 14.000, 59.000],
    ["M9", 14.000, 63.000],
    ["M9", 14.000, 67.000],
    ["M9", 14.000, 71.000],
    ["M9", 22.000, 109.000],
    ["M9", 22.000, 113.000],
    ["M9", 22.000, 117.000],
    ["M9", 22.000, 121.000],
    ["M9", 14.000, 109.000],
    ["M9", 14.000, 113.000],
    ["M9", 14.000, 117.000],
    ["M9", 14.000, 121.000],
    ["M9", 70.000, 9.000],
    ["M9", 70.000, 13.000],
    ["M9", 70.000, 17.000],
    ["M9", 70.000, 21.000],
    ["M9", 62.000, 9.000],
    ["M9", 62.000, 13.000],
    ["M9", 62.000, 17.000],
    ["M9", 62.000, 21.000],
    ["M9", 70.000, 59.000],
    ["M9", 70.000, 63.000],
    ["M9", 70.000, 67.000],
    ["M9", 70.000, 71.000],
    ["M9", 62.000, 59.000],
    ["M9", 62.000, 63.000],
    ["M9", 62.000, 67.000],
    ["M9", 62.000, 71.000],
    ["M9", 70.000, 109.000],
    ["M9", 70.000, 113.000],
    ["M9", 70.000, 117.000],
    ["M9", 70.000, 121.000],
    ["M9", 62.000, 109.000],
    ["M9", 62.000, 113.000],
    ["M9", 62.000, 117.000],
    ["M9", 62.000, 121.000],
    ["M9", 118.000, 9.000],
    ["M9", 118.000, 13.000],
    ["M9", 118.000, 17.000],
    ["M9", 118.000, 21.000],
    ["M9", 110.000, 9.000],
    ["M9", 110.000, 13.000],
    ["M9", 110.000, 17.000],
    ["M9", 110.000, 21.000],
    ["M9", 118.000, 59.000],
    ["M9", 118.000, 63.000],
    ["M9", 118.000, 67.000],
    ["M9", 118.000, 71.000],
    ["M9", 110.000, 59.000],
    ["M9", 110.000, 63.000],
    ["M9", 110.000, 67.000],
    ["M9", 110.000, 71.000],
    ["M9", 118.000, 109.000],
    ["M9", 118.000, 113.000],
    ["M9", 118.000, 117.000],
    ["M9", 118.000, 121.000],
    ["M9", 110.000, 109.000],
    ["M9", 110.000, 113.000],
    ["M9", 110.000, 117.000],
    ["M9", 110.000, 121.000],
    ["M9", 174.000, 9.000],
    ["M9", 174.000, 13.000],
    ["M9", 174.000, 17.000],
    ["M9", 174.000, 21.000],
    ["M9", 166.000, 9.000],
    ["M9", 166.000, 13.000],
    ["M9", 166.000, 17.000],
    ["M9", 166.000, 21.000],
    ["M9", 174.000, 59.000],
    ["M9", 174.000, 63.000],
    ["M9", 174.000, 67.000],
    ["M9", 174.000, 71.000],
    ["M9", 166.000, 59.000],
    ["M9", 166.000, 63.000],
    ["M9", 166.000, 67.000],
    ["M9", 166.000, 71.000],
    ["M9", 174.000, 109.000],
    ["M9", 174.000, 113.000],
    ["M9", 174.000, 117.000],
    ["M9", 174.000, 121.000],
    ["M9", 166.000, 109.000],
    ["M9", 166.000, 113.000],
    ["M9", 166.000, 117.000],
    ["M9", 166.000, 121.000],
    ["M9", 222.000, 9.000],
    ["M9", 222.000, 13.000],
    ["M9", 222.000, 17.000],
    ["M9", 222.000, 21.000],
    ["M9", 214.000, 9.000],
    ["M9", 214.000, 13.000],
    ["M9", 214.000, 17.000],
    ["M9", 214.000, 21.000],
    ["M9", 222.000, 59.000],
    ["M9", 222.000, 63.000],
    ["M9", 222.000, 67.000],
    ["M9", 222.000, 71.000],
    ["M9", 214.000, 59.000],
    ["M9", 214.000, 63.000],
    ["M9", 214.000, 67.000],
    ["M9", 214.000, 71.000],
    ["M9", 222.000, 109.000],
    ["M9", 222.000, 113.000],
    ["M9", 222.000, 117.000],
    ["M9", 222.000, 121.000],
    ["M9", 214.000, 109.000],
    ["M9", 214.000, 113.000],
    ["M9", 214.000, 117.000],
    ["M9", 214.000, 121.000],
    ["M9", 270.000, 9.000],
    ["M9", 270.000, 13.000],
    ["M9", 270.000, 17.000],
    ["M9", 270.000, 21.000],
    ["M9", 262.000, 9.000],
    ["M9", 262.000, 13.000],
    ["M9", 262.000, 17.000],
    ["M9", 262.000, 21.000],
    ["M9", 270.000, 59.000],
    ["M9", 270.000, 63.000],
    ["M9", 270.000, 67.000],
    ["M9", 270.000, 71.000],
    ["M9", 262.000, 59.000],
    ["M9", 262.000, 63.000],
    ["M9", 262.000, 67.000],
    ["M9", 262.000, 71.000],
    ["M9", 270.000, 109.000],
    ["M9", 270.000, 113.000],
    ["M9", 270.000, 117.000],
    ["M9", 270.000, 121.000],
    ["M9", 262.000, 109.000],
    ["M9", 262.000, 113.000],
    ["M9", 262.000, 117.000],
    ["M9", 262.000, 121.000],
    ["M9", 318.000, 9.000],
    ["M9", 318.000, 13.000],
    ["M9", 318.000, 17.000],
    ["M9", 318.000, 21.000],
    ["M9", 310.000, 9.000],
    ["M9", 310.000, 13.000],
    ["M9", 310.000, 17.000],
    ["M9", 310.000, 21.000],
    ["M9", 318.000, 59.000],
    ["M9", 318.000, 63.000],
    ["M9", 318.000, 67.000],
    ["M9", 318.000, 71.000],
    ["M9", 310.000, 59.000],
    ["M9", 310.000, 63.000],
    ["M9", 310.000, 67.000],
    ["M9", 310.000, 71.000],
    ["M9", 318.000, 109.000],
    ["M9", 318.000, 113.000],
    ["M9", 318.000, 117.000],
    ["M9", 318.000, 121.000],
    ["M9", 310.000, 109.000],
    ["M9", 310.000, 113.000],
    ["M9", 310.000, 117.000],
    ["M9", 310.000, 121.000],
    ["M9", 374.000, 9.000],
    ["M9", 374.000, 13.000],
    ["M9", 374.000, 17.000],
    ["M9", 374.000, 21.000],
    ["M9", 366.000, 9.000],
    ["M9", 366.000, 13.000],
    ["M9", 366.000, 17.000],
    ["M9", 366.000, 21.000],
    ["M9", 374.000, 59.000],
    ["M9", 374.000, 63.000],
    ["M9", 374.000, 67.000],
    ["M9", 374.000, 71.000],
    ["M9", 366.000, 59.000],
    ["M9", 366.000, 63.000],
    ["M9", 366.000, 67.000],
    ["M9", 366.000, 71.000],
    ["M9", 374.000, 109.000],
    ["M9", 374.000, 113.000],
    ["M9", 374.000, 117.000],
    ["M9", 374.000, 121.000],
    ["M9", 366.000, 109.000],
    ["M9", 366.000, 113.000],
    ["M9", 366.000, 117.000],
    ["M9", 366.000, 121.000],
    ["M9", 422.000, 9.000],
    ["M9", 422.000, 13.000],
    ["M9", 422.000, 17.000],
    ["M9", 422.000, 21.000],
    ["M9", 414.000, 9.000],
    ["M9", 414.000, 13.000],
    ["M9", 414.000, 17.000],
    ["M9", 414.000, 21.000],
    ["M9", 422.000, 59.000],
    ["M9", 422.000, 63.000],
    ["M9", 422.000, 67.000],
    ["M9", 422.000, 71.000],
    ["M9", 414.000, 59.000],
    ["M9", 414.000, 63.000],
    ["M9", 414.000, 67.000],
    ["M9", 414.000, 71.000],
    ["M9", 422.000, 109.000],
    ["M9", 422.000, 113.000],
    ["M9", 422.000, 117.000],
    ["M9", 422.000, 121.000],
    ["M9", 414.000, 109.000],
    ["M9", 414.000, 113.000],
    ["M9", 414.000, 117.000],
    ["M9", 414.000, 121.000],
    ["M9", 470.000, 9.000],
    ["M9", 470.000, 13.000],
    ["M9", 470.000, 17.000],
    ["M9", 470.000, 21.000],
    ["M9", 462.000, 9.000],
    ["M9", 462.000, 13.000],
    ["M9", 462.000, 17.000],
    ["M9", 462.000, 21.000],
    ["M9", 470.000, 59.000],
    ["M9", 470.000, 63.000],
    ["M9", 470.000, 67.000],
    ["M9", 470.000, 71.000],
    ["M9", 462.000, 59.000],
    ["M9", 462.000, 63.000],
    ["M9", 462.000, 67.000],
    ["M9", 462.000, 71.000],
    ["M9", 470.000, 109.000],
    ["M9", 470.000, 113.000],
    ["M9", 470.000, 117.000],
    ["M9", 470.000, 121.000],
    ["M9", 462.000, 109.000],
    ["M9", 462.000, 113.000],
    ["M9", 462.000, 117.000],
    ["M9", 462.000, 121.000],
    ["M9", 518.000, 9.000],
    ["M9", 518.000, 13.000],
    ["M9", 518.000, 17.000],
    ["M9", 518.000, 21.000],
    ["M9", 510.000, 9.000],
    ["M9", 510.000, 13.000],
    ["M9", 510.000, 17.000],
    ["M9", 510.000, 21.000],
    ["M9", 518.000, 59.000],
    ["M9", 518.000, 63.000],
    ["M9", 518.000, 67.000],
    ["M9", 518.000, 71.000],
    ["M9", 510.000, 59.000],
    ["M9", 510.000, 63.000],
    ["M9", 510.000, 67.000],
    ["M9", 510.000, 71.000],
    ["M9", 518.000, 109.000],
    ["M9", 518.000, 113.000],
    ["M9", 518.000, 117.000],
    ["M9", 518.000, 121.000],
    ["M9", 510.000, 109.000],
    ["M9", 510.000, 113.000],
    ["M9", 510.000, 117.000],
    ["M9", 510.000, 121.000],
    ["M9", 574.000, 9.000],
    ["M9", 574.000, 13.000],
    ["M9", 574.000, 17.000],
    ["M9", 574.000, 21.000],
    ["M9", 566.000, 9.000],
    ["M9", 566.000, 13.000],
    ["M9", 566.000, 17.000],
    ["M9", 566.000, 21.000],
    ["M9", 574.000, 59.000],
    ["M9", 574.000, 63.000],
    ["M9", 574.000, 67.000],
    ["M9", 574.000, 71.000],
    ["M9", 566.000, 59.000],
    ["M9", 566.000, 63.000],
    ["M9", 566.000, 67.000],
    ["M9", 566.000, 71.000],
    ["M9", 574.000, 109.000],
    ["M9", 574.000, 113.000],
    ["M9", 574.000, 117.000],
    ["M9", 574.000, 121.000],
    ["M9", 566.000, 109.000],
    ["M9", 566.000, 113.000],
    ["M9", 566.000, 117.000],
    ["M9", 566.000, 121.000],
    ["M9", 622.000, 9.000],
    ["M9", 622.000, 13.000],
    ["M9", 622.000, 17.000],
    ["M9", 622.000, 21.000],
    ["M9", 614.000, 9.000],
    ["M9", 614.000, 13.000],
    ["M9", 614.000, 17.000],
    ["M9", 614.000, 21.000],
    ["M9", 622.000, 59.000],
    ["M9", 622.000, 63.000],
    ["M9", 622.000, 67.000],
    ["M9", 622.000, 71.000],
    ["M9", 614.000, 59.000],
    ["M9", 614.000, 63.000],
    ["M9", 614.000, 67.000],
    ["M9", 614.000, 71.000],
    ["M9", 622.000, 109.000],
    ["M9", 622.000, 113.000],
    ["M9", 622.000, 117.000],
    ["M9", 622.000, 121.000],
    ["M9", 614.000, 109.000],
    ["M9", 614.000, 113.000],
    ["M9", 614.000, 117.000],
    ["M9", 614.000, 121.000],
    ["M9", 670.000, 9.000],
    ["M9", 670.000, 13.000],
    ["M9", 670.000, 17.000],
    ["M9", 670.000, 21.000],
    ["M9", 662.000, 9.000],
    ["M9", 662.000, 13.000],
    ["M9", 662.000, 17.000],
    ["M9", 662.000, 21.000],
    ["M9", 670.000, 59.000],
    ["M9", 670.000, 63.000],
    ["M9", 670.000, 67.000],
    ["M9", 670.000, 71.000],
    ["M9", 662.000, 59.000],
    ["M9", 662.000, 63.000],
    ["M9", 662.000, 67.000],
    ["M9", 662.000, 71.000],
    ["M9", 670.000, 109.000],
    ["M9", 670.000, 113.000],
    ["M9", 670.000, 117.000],
    ["M9", 670.000, 121.000],
    ["M9", 662.000, 109.000],
    ["M9", 662.000, 113.000],
    ["M9", 662.000, 117.000],
    ["M9", 662.000, 121.000],
    ["M9", 718.000, 9.000],
    ["M9", 718.000, 13.000],
    ["M9", 718.000, 17.000],
    ["M9", 718.000, 21.000],
    ["M9", 710.000, 9.000],
    ["M9", 710.000, 13.000],
    ["M9", 710.000, 17.000],
    ["M9", 710.000, 21.000],
    ["M9", 718.000, 59.000],
    ["M9", 718.000, 63.000],
    ["M9", 718.000, 67.000],
    ["M9", 718.000, 71.000],
    ["M9", 710.000, 59.000],
    ["M9", 710.000, 63.000],
    ["M9", 710.000, 67.000],
    ["M9", 710.000, 71.000],
    ["M9", 718.000, 109.000],
    ["M9", 718.000, 113.000],
    ["M9", 718.000, 117.000],
    ["M9", 718.000, 121.000],
    ["M9", 710.000, 109.000],
    ["M9", 710.000, 113.000],
    ["M9", 710.000, 117.000],
    ["M9", 710.000, 121.000],
    ["M9", 774.000, 9.000],
    ["M9", 774.000, 13.000],
    ["M9", 774.000, 17.000],
    ["M9", 774.000, 21.000],
    ["M9", 766.000, 9.000],
    ["M9", 766.000, 13.000],
    ["M9", 766.000, 17.000],
    ["M9", 766.000, 21.000],
    ["M9", 774.000, 59.000],
    ["M9", 774.000, 63.000],
    ["M9", 774.000, 67.000],
    ["M9", 774.000, 71.000],
    ["M9", 766.000, 59.000],
    ["M9", 766.000, 63.000],
    ["M9", 766.000, 67.000],
    ["M9", 766.000, 71.000],
    ["M9", 774.000, 109.000],
    ["M9", 774.000, 113.000],
    ["M9", 774.000, 117.000],
    ["M9", 774.000, 121.000],
    ["M9", 766.000, 109.000],
    ["M9", 766.000, 113.000],
    ["M9", 766.000, 117.000],
    ["M9", 766.000, 121.000],
]
sources.VSS = [
    ["M9", 50.000, 34.000],
    ["M9", 50.000, 38.000],
    ["M9", 50.000, 42.000],
    ["M9", 50.000, 46.000],
    ["M9", 42.000, 34.000],
    ["M9", 42.000, 38.000],
    ["M9", 42.000, 42.000],
    ["M9", 42.000, 46.000],
    ["M9", 34.000, 34.000],
    ["M9", 34.000, 38.000],
    ["M9", 34.000, 42.000],
    ["M9", 34.000, 46.000],
    ["M9", 50.000, 84.000],
    ["M9", 50.000, 88.000],
    ["M9", 50.000, 92.000],
    ["M9", 50.000, 96.000],
    ["M9", 42.000, 84.000],
    ["M9", 42.000, 88.000],
    ["M9", 42.000, 92.000],
    ["M9", 42.000, 96.000],
    ["M9", 34.000, 84.000],
    ["M9", 34.000, 88.000],
    ["M9", 34.000, 92.000],
    ["M9", 34.000, 96.000],
    ["M9", 50.000, 134.000],
    ["M9", 50.000, 138.000],
    ["M9", 50.000, 142.000],
    ["M9", 50.000, 146.000],
    ["M9", 42.000, 134.000],
    ["M9", 42.000, 138.000],
    ["M9", 42.000, 142.000],
    ["M9", 42.000, 146.000],
    ["M9", 34.000, 134.000],
    ["M9", 34.000, 138.000],
    ["M9", 34.000, 142.000],
    ["M9", 34.000, 146.000],
    ["M9", 98.000, 34.000],
    ["M9", 98.000, 38.000],
    ["M9", 98.000, 42.000],
    ["M9", 98.000, 46.000],
    ["M9", 90.000, 34.000],
    ["M9", 90.000, 38.000],
    ["M9", 90.000, 42.000],
    ["M9", 90.000, 46.000],
    ["M9", 98.000, 84.000],
    ["M9", 98.000, 88.000],
    ["M9", 98.000, 92.000],
    ["M9", 98.000, 96.000],
    ["M9", 90.000, 84.000],
    ["M9", 90.000, 88.000],
    ["M9", 90.000, 92.000],
    ["M9", 90.000, 96.000],
    ["M9", 98.000, 134.000],
    ["M9", 98.000, 138.000],
    ["M9", 98.000, 142.000],
    ["M9", 98.000, 146.000],
    ["M9", 90.000, 134.000],
    ["M9", 90.000, 138.000],
    ["M9", 90.000, 142.000],
    ["M9", 90.000, 146.000],
    ["M9", 146.000, 34.000],
    ["M9", 146.000, 38.000],
    ["M9", 146.000, 42.000],
    ["M9", 146.000, 46.000],
    ["M9", 138.000, 34.000],
    ["M9", 138.000, 38.000],
    ["M9", 138.000, 42.000],
    ["M9", 138.000, 46.000],
    ["M9", 146.000, 84.000],
    ["M9", 146.000, 88.000],
    ["M9", 146.000, 92.000],
    ["M9", 146.000, 96.000],
    ["M9", 138.000, 84.000],
    ["M9", 138.000, 88.000],
    ["M9", 138.000, 92.000],
    ["M9", 138.000, 96.000],
    ["M9", 146.000, 134.000],
    ["M9", 146.000, 138.000],
    ["M9", 146.000, 142.000],
    ["M9", 146.000, 146.000],
    ["M9", 138.000, 134.000],
    ["M9", 138.000, 138.000],
    ["M9", 138.000, 142.000],
    ["M9", 138.000, 146.000],
    ["M9", 194.000, 34.000],
    ["M9", 194.000, 38.000],
    ["M9", 194.000, 42.000],
    ["M9", 194.000, 46.000],
    ["M9", 186.000, 34.000],
    ["M9", 186.000, 38.000],
    ["M9", 186.000, 42.000],
    ["M9", 186.000, 46.000],
    ["M9", 194.000, 84.000],
    ["M9", 194.000, 88.000],
    ["M9", 194.000, 92.000],
    ["M9", 194.000, 96.000],
    ["M9", 186.000, 84.000],
    ["M9", 186.000, 88.000],
    ["M9", 186.000, 92.000],
    ["M9", 186.000, 96.000],
    ["M9", 194.000, 134.000],
    ["M9", 194.000, 138.000],
    ["M9", 194.000, 142.000],
    ["M9", 194.000, 146.000],
    ["M9", 186.000, 134.000],
    ["M9", 186.000, 138.000],
    ["M9", 186.000, 142.000],
    ["M9", 186.000, 146.000],
    ["M9", 250.000, 34.000],
    ["M9", 250.000, 38.000],
    ["M9", 250.000, 42.000],
    ["M9", 250.000, 46.000],
    ["M9", 242.000, 34.000],
    ["M9", 242.000, 38.000],
    ["M9", 242.000, 42.000],
    ["M9", 242.000, 46.000],
    ["M9", 234.000, 34.000],
    ["M9", 234.000, 38.000],
    ["M9", 234.000, 42.000],
    ["M9", 234.000, 46.000],
    ["M9", 250.000, 84.000],
    ["M9", 250.000, 88.000],
    ["M9", 250.000, 92.000],
    ["M9", 250.000, 96.000],
    ["M9", 242.000, 84.000],
    ["M9", 242.000, 88.000],
    ["M9", 242.000, 92.000],
    ["M9", 242.000, 96.000],
    ["M9", 234.000, 84.000],
    ["M9", 234.000, 88.000],
    ["M9", 234.000, 92.000],
    ["M9", 234.000, 96.000],
    ["M9", 250.000, 134.000],
    ["M9", 250.000, 138.000],
    ["M9", 250.000, 142.000],
    ["M9", 250.000, 146.000],
    ["M9", 242.000, 134.000],
    ["M9", 242.000, 138.000],
    ["M9", 242.000, 142.000],
    ["M9", 242.000, 146.000],
    ["M9", 234.000, 134.000],
    ["M9", 234.000, 138.000],
    ["M9", 234.000, 142.000],
    ["M9", 234.000, 146.000],
    ["M9", 298.000, 34.000],
    ["M9", 298.000, 38.000],
    ["M9", 298.000, 42.000],
    ["M9", 298.000, 46.000],
    ["M9", 290.000, 34.000],
    ["M9", 290.000, 38.000],
    ["M9", 290.000, 42.000],
    ["M9", 290.000, 46.000],
    ["M9", 298.000, 84.000],
    ["M9", 298.000, 88.000],
    ["M9", 298.000, 92.000],
    ["M9", 298.000, 96.000],
    ["M9", 290.000, 84.000],
    ["M9", 290.000, 88.000],
    ["M9", 290.000, 92.000],
    ["M9", 290.000, 96.000],
    ["M9", 298.000, 134.000],
    ["M9", 298.000, 138.000],
    ["M9", 298.000, 142.000],
    ["M9", 298.000, 146.000],
    ["M9", 290.000, 134.000],
    ["M9", 290.000, 138.000],
    ["M9", 290.000, 142.000],
    ["M9", 290.000, 146.000],
    ["M9", 346.000, 34.000],
    ["M9", 346.000, 38.000],
    ["M9", 346.000, 42.000],
    ["M9", 346.000, 46.000],
    ["M9", 338.000, 34.000],
    ["M9", 338.000, 38.000],
    ["M9", 338.000, 42.000],
    ["M9", 338.000, 46.000],
    ["M9", 346.000, 84.000],
    ["M9", 346.000, 88.000],
    ["M9", 346.000, 92.000],
    ["M9", 346.000, 96.000],
    ["M9", 338.000, 84.000],
    ["M9", 338.000, 88.000],
    ["M9", 338.000, 92.000],
    ["M9", 338.000, 96.000],
    ["M9", 346.000, 134.000],
    ["M9", 346.000, 138.000],
    ["M9", 346.000, 142.000],
    ["M9", 346.000, 146.000],
    ["M9", 338.000, 134.000],
    ["M9", 338.000, 138.000],
    ["M9", 338.000, 142.000],
    ["M9", 338.000, 146.000],
    ["M9", 394.000, 34.000],
    ["M9", 394.000, 38.000],
    ["M9", 394.000, 42.000],
    ["M9", 394.000, 46.000],
    ["M9", 386.000, 34.000],
    ["M9", 386.000, 38.000],
    ["M9", 386.000, 42.000],
    ["M9", 386.000, 46.000],
    ["M9", 394.000, 84.000],
    ["M9", 394.000, 88.000],
    ["M9", 394.000, 92.000],
    ["M9", 394.000, 96.000],
    ["M9", 386.000, 84.000],
    ["M9", 386.000, 88.000],
    ["M9", 386.000, 92.000],
    ["M9", 386.000, 96.000],
    ["M9", 394.000, 134.000],
    ["M9", 394.000, 138.000],
    ["M9", 394.000, 142.000],
    ["M9", 394.000, 146.000],
    ["M9", 386.000, 134.000],
    ["M9", 386.000, 138.000],
    ["M9", 386.000, 142.000],
    ["M9", 386.000, 146.000],
    ["M9", 450.000, 34.000],
    ["M9", 450.000, 38.000],
    ["M9", 450.000, 42.000],
    ["M9", 450.000, 46.000],
    ["M9", 442.000, 34.000],
    ["M9", 442.000, 38.000],
    ["M9", 442.000, 42.000],
    ["M9", 442.000, 46.000],
    ["M9", 434.000, 34.000],
    ["M9", 434.000, 38.000],
    ["M9", 434.000, 42.000],
    ["M9", 434.000, 46.000],
    ["M9", 450.000, 84.000],
    ["M9", 450.000, 88.000],
    ["M9", 450.000, 92.000],
    ["M9", 450.000, 96.000],
    ["M9", 442.000, 84.000],
    ["M9", 442.000, 88.000],
    ["M9", 442.000, 92.000],
    ["M9", 442.000, 96.000],
    ["M9", 434.000, 84.000],
    ["M9", 434.000, 88.000],
    ["M9", 434.000, 92.000],
    ["M9", 434.000, 96.000],
    ["M9", 450.000, 134.000],
    ["M9", 450.000, 138.000],
    ["M9", 450.000, 142.000],
    ["M9", 450.000, 146.000],
    ["M9", 442.000, 134.000],
    ["M9", 442.000, 138.000],
    ["M9", 442.000, 142.000],
    ["M9", 442.000, 146.000],
    ["M9", 434.000, 134.000],
    ["M9", 434.000, 138.000],
    ["M9", 434.000, 142.000],
    ["M9", 434.000, 146.000],
    ["M9", 498.000, 34.000],
    ["M9", 498.000, 38.000],
    ["M9", 498.000, 42.000],
    ["M9", 498.000, 46.000],
    ["M9", 490.000, 34.000],
    ["M9", 490.000, 38.000],
    ["M9", 490.000, 42.000],
    ["M9", 490.000, 46.000],
    ["M9", 498.000, 84.000],
    ["M9", 498.000, 88.000],
    ["M9", 498.000, 92.000],
    ["M9", 498.000, 96.000],
    ["M9", 490.000, 84.000],
    ["M9", 490.000, 88.000],
    ["M9", 490.000, 92.000],
    ["M9", 490.000, 96.000],
    ["M9", 498.000, 134.000],
    ["M9", 498.000, 138.000],
    ["M9", 498.000, 142.000],
    ["M9", 498.000, 146.000],
    ["M9", 490.000, 134.000],
    ["M9", 490.000, 138.000],
    ["M9", 490.000, 142.000],
    ["M9", 490.000, 146.000],
    ["M9", 546.000, 34.000],
    ["M9", 546.000, 38.000],
    ["M9", 546.000, 42.000],
    ["M9", 546.000, 46.000],
    ["M9", 538.000, 34.000],
    ["M9", 538.000, 38.000],
    ["M9", 538.000, 42.000],
    ["M9", 538.000, 46.000],
    ["M9", 546.000, 84.000],
    ["M9", 546.000, 88.000],
    ["M9", 546.000, 92.000],
    ["M9", 546.000, 96.000],
    ["M9", 538.000, 84.000],
    ["M9", 538.000, 88.000],
    ["M9", 538.000, 92.000],
    ["M9", 538.000, 96.000],
    ["M9", 546.000, 134.000],
    ["M9", 546.000, 138.000],
    ["M9", 546.000, 142.000],
    ["M9", 546.000, 146.000],
    ["M9", 538.000, 134.000],
    ["M9", 538.000, 138.000],
    ["M9", 538.000, 142.000],
    ["M9", 538.000, 146.000],
    ["M9", 594.000, 34.000],
    ["M9", 594.000, 38.000],
    ["M9", 594.000, 42.000],
    ["M9", 594.000, 46.000],
    ["M9", 586.000, 34.000],
    ["M9", 586.000, 38.000],
    ["M9", 586.000, 42.000],
    ["M9", 586.000, 46.000],
    ["M9", 594.000, 84.000],
    ["M9", 594.000, 88.000],
    ["M9", 594.000, 92.000],
    ["M9", 594.000, 96.000],
    ["M9", 586.000, 84.000],
    ["M9", 586.000, 88.000],
    ["M9", 586.000, 92.000],
    ["M9", 586.000, 96.000],
    ["M9", 594.000, 134.000],
    ["M9", 594.000, 138.000],
    ["M9", 594.000, 142.000],
    ["M9", 594.000, 146.000],
    ["M9", 586.000, 134.000],
    ["M9", 586.000, 138.000],
    ["M9", 586.000, 142.000],
    ["M9", 586.000, 146.000],
    ["M9", 650.000, 34.000],
    ["M9", 650.000, 38.000],
    ["M9", 650.000, 42.000],
    ["M9", 650.000, 46.000],
    ["M9", 642.000, 34.000],
    ["M9", 642.000, 38.000],
    ["M9", 642.000, 42.000],
    ["M9", 642.000, 46.000],
    ["M9", 634.000, 34.000],
    ["M9", 634.000, 38.000],
    ["M9", 634.000, 42.000],
    ["M9", 634.000, 46.000],
    ["M9", 650.000, 84.000],
    ["M9", 650.000, 88.000],
    ["M9", 650.000, 92.000],
    ["M9", 650.000, 96.000],
    ["M9", 642.000, 84.000],
    ["M9", 642.000, 88.000],
    ["M9", 642.000, 92.000],
    ["M9", 642.000, 96.000],
    ["M9", 634.000, 84.000],
    ["M9", 634.000, 88.000],
    ["M9", 634.000, 92.000],
    ["M9", 634.000, 96.000],
    ["M9", 650.000, 134.000],
    ["M9", 650.000, 138.000],
    ["M9", 650.000, 142.000],
    ["M9", 650.000, 146.000],
    ["M9", 642.000, 134.000],
    ["M9", 642.000, 138.000],
    ["M9", 642.000, 142.000],
    ["M9", 642.000, 146.000],
    ["M9", 634.000, 134.000],
    ["M9", 634.000, 138.000],
    ["M9", 634.000, 142.000],
    ["M9", 634.000, 146.000],
    ["M9", 698.000, 34.000],
    ["M9", 698.000, 38.000],
    ["M9", 698.000, 42.000],
    ["M9", 698.000, 46.000],
    ["M9", 690.000, 34.000],
    ["M9", 690.000, 38.000],
    ["M9", 690.000, 42.000],
    ["M9", 690.000, 46.000],
    ["M9", 698.000, 84.000],
    ["M9", 698.000, 88.000],
    ["M9", 698.000, 92.000],
    ["M9", 698.000, 96.000],
    ["M9", 690.000, 84.000],
    ["M9", 690.000, 88.000],
    ["M9", 690.000, 92.000],
    ["M9", 690.000, 96.000],
    ["M9", 698.000, 134.000],
    ["M9", 698.000, 138.000],
    ["M9", 698.000, 142.000],
    ["M9", 698.000, 146.000],
    ["M9", 690.000, 134.000],
    ["M9", 690.000, 138.000],
    ["M9", 690.000, 142.000],
    ["M9", 690.000, 146.000],
    ["M9", 746.000, 34.000],
    ["M9", 746.000, 38.000],
    ["M9", 746.000, 42.000],
    ["M9", 746.000, 46.000],
    ["M9", 738.000, 34.000],
    ["M9", 738.000, 38.000],
    ["M9", 738.000, 42.000],
    ["M9", 738.000, 46.000],
    ["M9", 746.000, 84.000],
    ["M9", 746.000, 88.000],
    ["M9", 746.000, 92.000],
    ["M9", 746.000, 96.000],
    ["M9", 738.000, 84.000],
    ["M9", 738.000, 88.000],
    ["M9", 738.000, 92.000],
    ["M9", 738.000, 96.000],
    ["M9", 746.000, 134.000],
    ["M9", 746.000, 138.000],
    ["M9", 746.000, 142.000],
    ["M9", 746.000, 146.000],
    ["M9", 738.000, 134.000],
    ["M9", 738.000, 138.000],
    ["M9", 738.000, 142.000],
    ["M9", 738.000, 146.000],
    ["M9", 794.000, 34.000],
    ["M9", 794.000, 38.000],
    ["M9", 794.000, 42.000],
    ["M9", 794.000, 46.000],
    ["M9", 786.000, 34.000],
    ["M9", 786.000, 38.000],
    ["M9", 786.000, 42.000],
    ["M9", 786.000, 46.000],
    ["M9", 794.000, 84.000],
    ["M9", 794.000, 88.000],
    ["M9", 794.000, 92.000],
    ["M9", 794.000, 96.000],
    ["M9", 786.000, 84.000],
    ["M9", 786.000, 88.000],
    ["M9", 786.000, 92.000],
    ["M9", 786.000, 96.000],
    ["M9", 794.000, 134.000],
    ["M9", 794.000, 138.000],
    ["M9", 794.000, 142.000],
    ["M9", 794.000, 146.000],
    ["M9", 786.000, 134.000],
    ["M9", 786.000, 138.000],
    ["M9", 786.000, 142.000],
    ["M9", 786.000, 146.000],
]
