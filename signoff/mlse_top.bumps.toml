# Written by flow/top/pdn.tcl from the M9 straps of the top's grid.
[power]
sources.VDD = [
    ["M9", 30.000, 19.000],
    ["M9", 30.000, 23.000],
    ["M9", 30.000, 27.000],
    ["M9", 30.000, 31.000],
    ["M9", 22.000, 19.000],
    ["M9", 22.000, 23.000],
    ["M9", 22.000, 27.000],
    ["M9", 22.000, 31.000],
    ["M9", 30.000, 69.000],
    ["M9", 30.000, 73.000],
    ["M9", 30.000, 77.000],
    ["M9", 30.000, 81.000],
    ["M9", 22.000, 69.000],
    ["M9", 22.000, 73.000],
    ["M9", 22.000, 77.000],
    ["M9", 22.000, 81.000],
    ["M9", 30.000, 119.000],
    ["M9", 30.000, 123.000],
    ["M9", 30.000, 127.000],
    ["M9", 30.000, 131.000],
    ["M9", 22.000, 119.000],
    ["M9", 22.000, 123.000],
    ["M9", 22.000, 127.000],
    ["M9", 22.000, 131.000],
    ["M9", 78.000, 19.000],
    ["M9", 78.000, 23.000],
    ["M9", 78.000, 27.000],
    ["M9", 78.000, 31.000],
    ["M9", 70.000, 19.000],
    ["M9", 70.000, 23.000],
    ["M9", 70.000, 27.000],
    ["M9", 70.000, 31.000],
    ["M9", 78.000, 69.000],
    ["M9", 78.000, 73.000],
    ["M9", 78.000, 77.000],
    ["M9", 78.000, 81.000],
    ["M9", 70.000, 69.000],
    ["M9", 70.000, 73.000],
    ["M9", 70.000, 77.000],
    ["M9", 70.000, 81.000],
    ["M9", 78.000, 119.000],
    ["M9", 78.000, 123.000],
    ["M9", 78.000, 127.000],
    ["M9", 78.000, 131.000],
    ["M9", 70.000, 119.000],
    ["M9", 70.000, 123.000],
    ["M9", 70.000, 127.000],
    ["M9", 70.000, 131.000],
    ["M9", 126.000, 19.000],
    ["M9", 126.000, 23.000],
    ["M9", 126.000, 27.000],
    ["M9", 126.000, 31.000],
    ["M9", 118.000, 19.000],
    ["M9", 118.000, 23.000],
    ["M9", 118.000, 27.000],
    ["M9", 118.000, 31.000],
    ["M9", 126.000, 69.000],
    ["M9", 126.000, 73.000],
    ["M9", 126.000, 77.000],
    ["M9", 126.000, 81.000],
    ["M9", 118.000, 69.000],
    ["M9", 118.000, 73.000],
    ["M9", 118.000, 77.000],
    ["M9", 118.000, 81.000],
    ["M9", 126.000, 119.000],
    ["M9", 126.000, 123.000],
    ["M9", 126.000, 127.000],
    ["M9", 126.000, 131.000],
    ["M9", 118.000, 119.000],
    ["M9", 118.000, 123.000],
    ["M9", 118.000, 127.000],
    ["M9", 118.000, 131.000],
    ["M9", 182.000, 19.000],
    ["M9", 182.000, 23.000],
    ["M9", 182.000, 27.000],
    ["M9", 182.000, 31.000],
    ["M9", 174.000, 19.000],
    ["M9", 174.000, 23.000],
    ["M9", 174.000, 27.000],
    ["M9", 174.000, 31.000],
    ["M9", 182.000, 69.000],
    ["M9", 182.000, 73.000],
    ["M9", 182.000, 77.000],
    ["M9", 182.000, 81.000],
    ["M9", 174.000, 69.000],
    ["M9", 174.000, 73.000],
    ["M9", 174.000, 77.000],
    ["M9", 174.000, 81.000],
    ["M9", 182.000, 119.000],
    ["M9", 182.000, 123.000],
    ["M9", 182.000, 127.000],
    ["M9", 182.000, 131.000],
    ["M9", 174.000, 119.000],
    ["M9", 174.000, 123.000],
    ["M9", 174.000, 127.000],
    ["M9", 174.000, 131.000],
    ["M9", 230.000, 19.000],
    ["M9", 230.000, 23.000],
    ["M9", 230.000, 27.000],
    ["M9", 230.000, 31.000],
    ["M9", 222.000, 19.000],
    ["M9", 222.000, 23.000],
    ["M9", 222.000, 27.000],
    ["M9", 222.000, 31.000],
    ["M9", 230.000, 69.000],
    ["M9", 230.000, 73.000],
    ["M9", 230.000, 77.000],
    ["M9", 230.000, 81.000],
    ["M9", 222.000, 69.000],
    ["M9", 222.000, 73.000],
    ["M9", 222.000, 77.000],
    ["M9", 222.000, 81.000],
    ["M9", 230.000, 119.000],
    ["M9", 230.000, 123.000],
    ["M9", 230.000, 127.000],
    ["M9", 230.000, 131.000],
    ["M9", 222.000, 119.000],
    ["M9", 222.000, 123.000],
    ["M9", 222.000, 127.000],
    ["M9", 222.000, 131.000],
    ["M9", 278.000, 19.000],
    ["M9", 278.000, 23.000],
    ["M9", 278.000, 27.000],
    ["M9", 278.000, 31.000],
    ["M9", 270.000, 19.000],
    ["M9", 270.000, 23.000],
    ["M9", 270.000, 27.000],
    ["M9", 270.000, 31.000],
    ["M9", 278.000, 69.000],
    ["M9", 278.000, 73.000],
    ["M9", 278.000, 77.000],
    ["M9", 278.000, 81.000],
    ["M9", 270.000, 69.000],
    ["M9", 270.000, 73.000],
    ["M9", 270.000, 77.000],
    ["M9", 270.000, 81.000],
    ["M9", 278.000, 119.000],
    ["M9", 278.000, 123.000],
    ["M9", 278.000, 127.000],
    ["M9", 278.000, 131.000],
    ["M9", 270.000, 119.000],
    ["M9", 270.000, 123.000],
    ["M9", 270.000, 127.000],
    ["M9", 270.000, 131.000],
    ["M9", 326.000, 19.000],
    ["M9", 326.000, 23.000],
    ["M9", 326.000, 27.000],
    ["M9", 326.000, 31.000],
    ["M9", 318.000, 19.000],
    ["M9", 318.000, 23.000],
    ["M9", 318.000, 27.000],
    ["M9", 318.000, 31.000],
    ["M9", 326.000, 69.000],
    ["M9", 326.000, 73.000],
    ["M9", 326.000, 77.000],
    ["M9", 326.000, 81.000],
    ["M9", 318.000, 69.000],
    ["M9", 318.000, 73.000],
    ["M9", 318.000, 77.000],
    ["M9", 318.000, 81.000],
    ["M9", 326.000, 119.000],
    ["M9", 326.000, 123.000],
    ["M9", 326.000, 127.000],
    ["M9", 326.000, 131.000],
    ["M9", 318.000, 119.000],
    ["M9", 318.000, 123.000],
    ["M9", 318.000, 127.000],
    ["M9", 318.000, 131.000],
    ["M9", 382.000, 19.000],
    ["M9", 382.000, 23.000],
    ["M9", 382.000, 27.000],
    ["M9", 382.000, 31.000],
    ["M9", 374.000, 19.000],
    ["M9", 374.000, 23.000],
    ["M9", 374.000, 27.000],
    ["M9", 374.000, 31.000],
    ["M9", 382.000, 69.000],
    ["M9", 382.000, 73.000],
    ["M9", 382.000, 77.000],
    ["M9", 382.000, 81.000],
    ["M9", 374.000, 69.000],
    ["M9", 374.000, 73.000],
    ["M9", 374.000, 77.000],
    ["M9", 374.000, 81.000],
    ["M9", 382.000, 119.000],
    ["M9", 382.000, 123.000],
    ["M9", 382.000, 127.000],
    ["M9", 382.000, 131.000],
    ["M9", 374.000, 119.000],
    ["M9", 374.000, 123.000],
    ["M9", 374.000, 127.000],
    ["M9", 374.000, 131.000],
    ["M9", 430.000, 19.000],
    ["M9", 430.000, 23.000],
    ["M9", 430.000, 27.000],
    ["M9", 430.000, 31.000],
    ["M9", 422.000, 19.000],
    ["M9", 422.000, 23.000],
    ["M9", 422.000, 27.000],
    ["M9", 422.000, 31.000],
    ["M9", 430.000, 69.000],
    ["M9", 430.000, 73.000],
    ["M9", 430.000, 77.000],
    ["M9", 430.000, 81.000],
    ["M9", 422.000, 69.000],
    ["M9", 422.000, 73.000],
    ["M9", 422.000, 77.000],
    ["M9", 422.000, 81.000],
    ["M9", 430.000, 119.000],
    ["M9", 430.000, 123.000],
    ["M9", 430.000, 127.000],
    ["M9", 430.000, 131.000],
    ["M9", 422.000, 119.000],
    ["M9", 422.000, 123.000],
    ["M9", 422.000, 127.000],
    ["M9", 422.000, 131.000],
    ["M9", 478.000, 19.000],
    ["M9", 478.000, 23.000],
    ["M9", 478.000, 27.000],
    ["M9", 478.000, 31.000],
    ["M9", 470.000, 19.000],
    ["M9", 470.000, 23.000],
    ["M9", 470.000, 27.000],
    ["M9", 470.000, 31.000],
    ["M9", 478.000, 69.000],
    ["M9", 478.000, 73.000],
    ["M9", 478.000, 77.000],
    ["M9", 478.000, 81.000],
    ["M9", 470.000, 69.000],
    ["M9", 470.000, 73.000],
    ["M9", 470.000, 77.000],
    ["M9", 470.000, 81.000],
    ["M9", 478.000, 119.000],
    ["M9", 478.000, 123.000],
    ["M9", 478.000, 127.000],
    ["M9", 478.000, 131.000],
    ["M9", 470.000, 119.000],
    ["M9", 470.000, 123.000],
    ["M9", 470.000, 127.000],
    ["M9", 470.000, 131.000],
    ["M9", 526.000, 19.000],
    ["M9", 526.000, 23.000],
    ["M9", 526.000, 27.000],
    ["M9", 526.000, 31.000],
    ["M9", 518.000, 19.000],
    ["M9", 518.000, 23.000],
    ["M9", 518.000, 27.000],
    ["M9", 518.000, 31.000],
    ["M9", 526.000, 69.000],
    ["M9", 526.000, 73.000],
    ["M9", 526.000, 77.000],
    ["M9", 526.000, 81.000],
    ["M9", 518.000, 69.000],
    ["M9", 518.000, 73.000],
    ["M9", 518.000, 77.000],
    ["M9", 518.000, 81.000],
    ["M9", 526.000, 119.000],
    ["M9", 526.000, 123.000],
    ["M9", 526.000, 127.000],
    ["M9", 526.000, 131.000],
    ["M9", 518.000, 119.000],
    ["M9", 518.000, 123.000],
    ["M9", 518.000, 127.000],
    ["M9", 518.000, 131.000],
    ["M9", 582.000, 19.000],
    ["M9", 582.000, 23.000],
    ["M9", 582.000, 27.000],
    ["M9", 582.000, 31.000],
    ["M9", 574.000, 19.000],
    ["M9", 574.000, 23.000],
    ["M9", 574.000, 27.000],
    ["M9", 574.000, 31.000],
    ["M9", 582.000, 69.000],
    ["M9", 582.000, 73.000],
    ["M9", 582.000, 77.000],
    ["M9", 582.000, 81.000],
    ["M9", 574.000, 69.000],
    ["M9", 574.000, 73.000],
    ["M9", 574.000, 77.000],
    ["M9", 574.000, 81.000],
    ["M9", 582.000, 119.000],
    ["M9", 582.000, 123.000],
    ["M9", 582.000, 127.000],
    ["M9", 582.000, 131.000],
    ["M9", 574.000, 119.000],
    ["M9", 574.000, 123.000],
    ["M9", 574.000, 127.000],
    ["M9", 574.000, 131.000],
    ["M9", 630.000, 19.000],
    ["M9", 630.000, 23.000],
    ["M9", 630.000, 27.000],
    ["M9", 630.000, 31.000],
    ["M9", 622.000, 19.000],
    ["M9", 622.000, 23.000],
    ["M9", 622.000, 27.000],
    ["M9", 622.000, 31.000],
    ["M9", 630.000, 69.000],
    ["M9", 630.000, 73.000],
    ["M9", 630.000, 77.000],
    ["M9", 630.000, 81.000],
    ["M9", 622.000, 69.000],
    ["M9", 622.000, 73.000],
    ["M9", 622.000, 77.000],
    ["M9", 622.000, 81.000],
    ["M9", 630.000, 119.000],
    ["M9", 630.000, 123.000],
    ["M9", 630.000, 127.000],
    ["M9", 630.000, 131.000],
    ["M9", 622.000, 119.000],
    ["M9", 622.000, 123.000],
    ["M9", 622.000, 127.000],
    ["M9", 622.000, 131.000],
    ["M9", 678.000, 19.000],
    ["M9", 678.000, 23.000],
    ["M9", 678.000, 27.000],
    ["M9", 678.000, 31.000],
    ["M9", 670.000, 19.000],
    ["M9", 670.000, 23.000],
    ["M9", 670.000, 27.000],
    ["M9", 670.000, 31.000],
    ["M9", 678.000, 69.000],
    ["M9", 678.000, 73.000],
    ["M9", 678.000, 77.000],
    ["M9", 678.000, 81.000],
    ["M9", 670.000, 69.000],
    ["M9", 670.000, 73.000],
    ["M9", 670.000, 77.000],
    ["M9", 670.000, 81.000],
    ["M9", 678.000, 119.000],
    ["M9", 678.000, 123.000],
    ["M9", 678.000, 127.000],
    ["M9", 678.000, 131.000],
    ["M9", 670.000, 119.000],
    ["M9", 670.000, 123.000],
    ["M9", 670.000, 127.000],
    ["M9", 670.000, 131.000],
    ["M9", 726.000, 19.000],
    ["M9", 726.000, 23.000],
    ["M9", 726.000, 27.000],
    ["M9", 726.000, 31.000],
    ["M9", 718.000, 19.000],
    ["M9", 718.000, 23.000],
    ["M9", 718.000, 27.000],
    ["M9", 718.000, 31.000],
    ["M9", 726.000, 69.000],
    ["M9", 726.000, 73.000],
    ["M9", 726.000, 77.000],
    ["M9", 726.000, 81.000],
    ["M9", 718.000, 69.000],
    ["M9", 718.000, 73.000],
    ["M9", 718.000, 77.000],
    ["M9", 718.000, 81.000],
    ["M9", 726.000, 119.000],
    ["M9", 726.000, 123.000],
    ["M9", 726.000, 127.000],
    ["M9", 726.000, 131.000],
    ["M9", 718.000, 119.000],
    ["M9", 718.000, 123.000],
    ["M9", 718.000, 127.000],
    ["M9", 718.000, 131.000],
    ["M9", 782.000, 19.000],
    ["M9", 782.000, 23.000],
    ["M9", 782.000, 27.000],
    ["M9", 782.000, 31.000],
    ["M9", 774.000, 19.000],
    ["M9", 774.000, 23.000],
    ["M9", 774.000, 27.000],
    ["M9", 774.000, 31.000],
    ["M9", 782.000, 69.000],
    ["M9", 782.000, 73.000],
    ["M9", 782.000, 77.000],
    ["M9", 782.000, 81.000],
    ["M9", 774.000, 69.000],
    ["M9", 774.000, 73.000],
    ["M9", 774.000, 77.000],
    ["M9", 774.000, 81.000],
    ["M9", 782.000, 119.000],
    ["M9", 782.000, 123.000],
    ["M9", 782.000, 127.000],
    ["M9", 782.000, 131.000],
    ["M9", 774.000, 119.000],
    ["M9", 774.000, 123.000],
    ["M9", 774.000, 127.000],
    ["M9", 774.000, 131.000],
    ["M9", 830.000, 19.000],
    ["M9", 830.000, 23.000],
    ["M9", 830.000, 27.000],
    ["M9", 830.000, 31.000],
    ["M9", 822.000, 19.000],
    ["M9", 822.000, 23.000],
    ["M9", 822.000, 27.000],
    ["M9", 822.000, 31.000],
    ["M9", 830.000, 69.000],
    ["M9", 830.000, 73.000],
    ["M9", 830.000, 77.000],
    ["M9", 830.000, 81.000],
    ["M9", 822.000, 69.000],
    ["M9", 822.000, 73.000],
    ["M9", 822.000, 77.000],
    ["M9", 822.000, 81.000],
    ["M9", 830.000, 119.000],
    ["M9", 830.000, 123.000],
    ["M9", 830.000, 127.000],
    ["M9", 830.000, 131.000],
    ["M9", 822.000, 119.000],
    ["M9", 822.000, 123.000],
    ["M9", 822.000, 127.000],
    ["M9", 822.000, 131.000],
    ["M9", 870.000, 19.000],
    ["M9", 870.000, 23.000],
    ["M9", 870.000, 27.000],
    ["M9", 870.000, 31.000],
    ["M9", 870.000, 69.000],
    ["M9", 870.000, 73.000],
    ["M9", 870.000, 77.000],
    ["M9", 870.000, 81.000],
    ["M9", 870.000, 119.000],
    ["M9", 870.000, 123.000],
    ["M9", 870.000, 127.000],
    ["M9", 870.000, 131.000],
]
sources.VSS = [
    ["M9", 58.000, 44.000],
    ["M9", 58.000, 48.000],
    ["M9", 58.000, 52.000],
    ["M9", 58.000, 56.000],
    ["M9", 50.000, 44.000],
    ["M9", 50.000, 48.000],
    ["M9", 50.000, 52.000],
    ["M9", 50.000, 56.000],
    ["M9", 42.000, 44.000],
    ["M9", 42.000, 48.000],
    ["M9", 42.000, 52.000],
    ["M9", 42.000, 56.000],
    ["M9", 58.000, 94.000],
    ["M9", 58.000, 98.000],
    ["M9", 58.000, 102.000],
    ["M9", 58.000, 106.000],
    ["M9", 50.000, 94.000],
    ["M9", 50.000, 98.000],
    ["M9", 50.000, 102.000],
    ["M9", 50.000, 106.000],
    ["M9", 42.000, 94.000],
    ["M9", 42.000, 98.000],
    ["M9", 42.000, 102.000],
    ["M9", 42.000, 106.000],
    ["M9", 58.000, 144.000],
    ["M9", 58.000, 148.000],
    ["M9", 58.000, 152.000],
    ["M9", 58.000, 156.000],
    ["M9", 50.000, 144.000],
    ["M9", 50.000, 148.000],
    ["M9", 50.000, 152.000],
    ["M9", 50.000, 156.000],
    ["M9", 42.000, 144.000],
    ["M9", 42.000, 148.000],
    ["M9", 42.000, 152.000],
    ["M9", 42.000, 156.000],
    ["M9", 106.000, 44.000],
    ["M9", 106.000, 48.000],
    ["M9", 106.000, 52.000],
    ["M9", 106.000, 56.000],
    ["M9", 98.000, 44.000],
    ["M9", 98.000, 48.000],
    ["M9", 98.000, 52.000],
    ["M9", 98.000, 56.000],
    ["M9", 106.000, 94.000],
    ["M9", 106.000, 98.000],
    ["M9", 106.000, 102.000],
    ["M9", 106.000, 106.000],
    ["M9", 98.000, 94.000],
    ["M9", 98.000, 98.000],
    ["M9", 98.000, 102.000],
    ["M9", 98.000, 106.000],
    ["M9", 106.000, 144.000],
    ["M9", 106.000, 148.000],
    ["M9", 106.000, 152.000],
    ["M9", 106.000, 156.000],
    ["M9", 98.000, 144.000],
    ["M9", 98.000, 148.000],
    ["M9", 98.000, 152.000],
    ["M9", 98.000, 156.000],
    ["M9", 154.000, 44.000],
    ["M9", 154.000, 48.000],
    ["M9", 154.000, 52.000],
    ["M9", 154.000, 56.000],
    ["M9", 146.000, 44.000],
    ["M9", 146.000, 48.000],
    ["M9", 146.000, 52.000],
    ["M9", 146.000, 56.000],
    ["M9", 154.000, 94.000],
    ["M9", 154.000, 98.000],
    ["M9", 154.000, 102.000],
    ["M9", 154.000, 106.000],
    ["M9", 146.000, 94.000],
    ["M9", 146.000, 98.000],
    ["M9", 146.000, 102.000],
    ["M9", 146.000, 106.000],
    ["M9", 154.000, 144.000],
    ["M9", 154.000, 148.000],
    ["M9", 154.000, 152.000],
    ["M9", 154.000, 156.000],
    ["M9", 146.000, 144.000],
    ["M9", 146.000, 148.000],
    ["M9", 146.000, 152.000],
    ["M9", 146.000, 156.000],
    ["M9", 202.000, 44.000],
    ["M9", 202.000, 48.000],
    ["M9", 202.000, 52.000],
    ["M9", 202.000, 56.000],
    ["M9", 194.000, 44.000],
    ["M9", 194.000, 48.000],
    ["M9", 194.000, 52.000],
    ["M9", 194.000, 56.000],
    ["M9", 202.000, 94.000],
    ["M9", 202.000, 98.000],
    ["M9", 202.000, 102.000],
    ["M9", 202.000, 106.000],
    ["M9", 194.000, 94.000],
    ["M9", 194.000, 98.000],
    ["M9", 194.000, 102.000],
    ["M9", 194.000, 106.000],
    ["M9", 202.000, 144.000],
    ["M9", 202.000, 148.000],
    ["M9", 202.000, 152.000],
    ["M9", 202.000, 156.000],
    ["M9", 194.000, 144.000],
    ["M9", 194.000, 148.000],
    ["M9", 194.000, 152.000],
    ["M9", 194.000, 156.000],
    ["M9", 258.000, 44.000],
    ["M9", 258.000, 48.000],
    ["M9", 258.000, 52.000],
    ["M9", 258.000, 56.000],
    ["M9", 250.000, 44.000],
    ["M9", 250.000, 48.000],
    ["M9", 250.000, 52.000],
    ["M9", 250.000, 56.000],
    ["M9", 242.000, 44.000],
    ["M9", 242.000, 48.000],
    ["M9", 242.000, 52.000],
    ["M9", 242.000, 56.000],
    ["M9", 258.000, 94.000],
    ["M9", 258.000, 98.000],
    ["M9", 258.000, 102.000],
    ["M9", 258.000, 106.000],
    ["M9", 250.000, 94.000],
    ["M9", 250.000, 98.000],
    ["M9", 250.000, 102.000],
    ["M9", 250.000, 106.000],
    ["M9", 242.000, 94.000],
    ["M9", 242.000, 98.000],
    ["M9", 242.000, 102.000],
    ["M9", 242.000, 106.000],
    ["M9", 258.000, 144.000],
    ["M9", 258.000, 148.000],
    ["M9", 258.000, 152.000],
    ["M9", 258.000, 156.000],
    ["M9", 250.000, 144.000],
    ["M9", 250.000, 148.000],
    ["M9", 250.000, 152.000],
    ["M9", 250.000, 156.000],
    ["M9", 242.000, 144.000],
    ["M9", 242.000, 148.000],
    ["M9", 242.000, 152.000],
    ["M9", 242.000, 156.000],
    ["M9", 306.000, 44.000],
    ["M9", 306.000, 48.000],
    ["M9", 306.000, 52.000],
    ["M9", 306.000, 56.000],
    ["M9", 298.000, 44.000],
    ["M9", 298.000, 48.000],
    ["M9", 298.000, 52.000],
    ["M9", 298.000, 56.000],
    ["M9", 306.000, 94.000],
    ["M9", 306.000, 98.000],
    ["M9", 306.000, 102.000],
    ["M9", 306.000, 106.000],
    ["M9", 298.000, 94.000],
    ["M9", 298.000, 98.000],
    ["M9", 298.000, 102.000],
    ["M9", 298.000, 106.000],
    ["M9", 306.000, 144.000],
    ["M9", 306.000, 148.000],
    ["M9", 306.000, 152.000],
    ["M9", 306.000, 156.000],
    ["M9", 298.000, 144.000],
    ["M9", 298.000, 148.000],
    ["M9", 298.000, 152.000],
    ["M9", 298.000, 156.000],
    ["M9", 354.000, 44.000],
    ["M9", 354.000, 48.000],
    ["M9", 354.000, 52.000],
    ["M9", 354.000, 56.000],
    ["M9", 346.000, 44.000],
    ["M9", 346.000, 48.000],
    ["M9", 346.000, 52.000],
    ["M9", 346.000, 56.000],
    ["M9", 354.000, 94.000],
    ["M9", 354.000, 98.000],
    ["M9", 354.000, 102.000],
    ["M9", 354.000, 106.000],
    ["M9", 346.000, 94.000],
    ["M9", 346.000, 98.000],
    ["M9", 346.000, 102.000],
    ["M9", 346.000, 106.000],
    ["M9", 354.000, 144.000],
    ["M9", 354.000, 148.000],
    ["M9", 354.000, 152.000],
    ["M9", 354.000, 156.000],
    ["M9", 346.000, 144.000],
    ["M9", 346.000, 148.000],
    ["M9", 346.000, 152.000],
    ["M9", 346.000, 156.000],
    ["M9", 402.000, 44.000],
    ["M9", 402.000, 48.000],
    ["M9", 402.000, 52.000],
    ["M9", 402.000, 56.000],
    ["M9", 394.000, 44.000],
    ["M9", 394.000, 48.000],
    ["M9", 394.000, 52.000],
    ["M9", 394.000, 56.000],
    ["M9", 402.000, 94.000],
    ["M9", 402.000, 98.000],
    ["M9", 402.000, 102.000],
    ["M9", 402.000, 106.000],
    ["M9", 394.000, 94.000],
    ["M9", 394.000, 98.000],
    ["M9", 394.000, 102.000],
    ["M9", 394.000, 106.000],
    ["M9", 402.000, 144.000],
    ["M9", 402.000, 148.000],
    ["M9", 402.000, 152.000],
    ["M9", 402.000, 156.000],
    ["M9", 394.000, 144.000],
    ["M9", 394.000, 148.000],
    ["M9", 394.000, 152.000],
    ["M9", 394.000, 156.000],
    ["M9", 458.000, 44.000],
    ["M9", 458.000, 48.000],
    ["M9", 458.000, 52.000],
    ["M9", 458.000, 56.000],
    ["M9", 450.000, 44.000],
    ["M9", 450.000, 48.000],
    ["M9", 450.000, 52.000],
    ["M9", 450.000, 56.000],
    ["M9", 442.000, 44.000],
    ["M9", 442.000, 48.000],
    ["M9", 442.000, 52.000],
    ["M9", 442.000, 56.000],
    ["M9", 458.000, 94.000],
    ["M9", 458.000, 98.000],
    ["M9", 458.000, 102.000],
    ["M9", 458.000, 106.000],
    ["M9", 450.000, 94.000],
    ["M9", 450.000, 98.000],
    ["M9", 450.000, 102.000],
    ["M9", 450.000, 106.000],
    ["M9", 442.000, 94.000],
    ["M9", 442.000, 98.000],
    ["M9", 442.000, 102.000],
    ["M9", 442.000, 106.000],
    ["M9", 458.000, 144.000],
    ["M9", 458.000, 148.000],
    ["M9", 458.000, 152.000],
    ["M9", 458.000, 156.000],
    ["M9", 450.000, 144.000],
    ["M9", 450.000, 148.000],
    ["M9", 450.000, 152.000],
    ["M9", 450.000, 156.000],
    ["M9", 442.000, 144.000],
    ["M9", 442.000, 148.000],
    ["M9", 442.000, 152.000],
    ["M9", 442.000, 156.000],
    ["M9", 506.000, 44.000],
    ["M9", 506.000, 48.000],
    ["M9", 506.000, 52.000],
    ["M9", 506.000, 56.000],
    ["M9", 498.000, 44.000],
    ["M9", 498.000, 48.000],
    ["M9", 498.000, 52.000],
    ["M9", 498.000, 56.000],
    ["M9", 506.000, 94.000],
    ["M9", 506.000, 98.000],
    ["M9", 506.000, 102.000],
    ["M9", 506.000, 106.000],
    ["M9", 498.000, 94.000],
    ["M9", 498.000, 98.000],
    ["M9", 498.000, 102.000],
    ["M9", 498.000, 106.000],
    ["M9", 506.000, 144.000],
    ["M9", 506.000, 148.000],
    ["M9", 506.000, 152.000],
    ["M9", 506.000, 156.000],
    ["M9", 498.000, 144.000],
    ["M9", 498.000, 148.000],
    ["M9", 498.000, 152.000],
    ["M9", 498.000, 156.000],
    ["M9", 554.000, 44.000],
    ["M9", 554.000, 48.000],
    ["M9", 554.000, 52.000],
    ["M9", 554.000, 56.000],
    ["M9", 546.000, 44.000],
    ["M9", 546.000, 48.000],
    ["M9", 546.000, 52.000],
    ["M9", 546.000, 56.000],
    ["M9", 554.000, 94.000],
    ["M9", 554.000, 98.000],
    ["M9", 554.000, 102.000],
    ["M9", 554.000, 106.000],
    ["M9", 546.000, 94.000],
    ["M9", 546.000, 98.000],
    ["M9", 546.000, 102.000],
    ["M9", 546.000, 106.000],
    ["M9", 554.000, 144.000],
    ["M9", 554.000, 148.000],
    ["M9", 554.000, 152.000],
    ["M9", 554.000, 156.000],
    ["M9", 546.000, 144.000],
    ["M9", 546.000, 148.000],
    ["M9", 546.000, 152.000],
    ["M9", 546.000, 156.000],
    ["M9", 602.000, 44.000],
    ["M9", 602.000, 48.000],
    ["M9", 602.000, 52.000],
    ["M9", 602.000, 56.000],
    ["M9", 594.000, 44.000],
    ["M9", 594.000, 48.000],
    ["M9", 594.000, 52.000],
    ["M9", 594.000, 56.000],
    ["M9", 602.000, 94.000],
    ["M9", 602.000, 98.000],
    ["M9", 602.000, 102.000],
    ["M9", 602.000, 106.000],
    ["M9", 594.000, 94.000],
    ["M9", 594.000, 98.000],
    ["M9", 594.000, 102.000],
    ["M9", 594.000, 106.000],
    ["M9", 602.000, 144.000],
    ["M9", 602.000, 148.000],
    ["M9", 602.000, 152.000],
    ["M9", 602.000, 156.000],
    ["M9", 594.000, 144.000],
    ["M9", 594.000, 148.000],
    ["M9", 594.000, 152.000],
    ["M9", 594.000, 156.000],
    ["M9", 658.000, 44.000],
    ["M9", 658.000, 48.000],
    ["M9", 658.000, 52.000],
    ["M9", 658.000, 56.000],
    ["M9", 650.000, 44.000],
    ["M9", 650.000, 48.000],
    ["M9", 650.000, 52.000],
    ["M9", 650.000, 56.000],
    ["M9", 642.000, 44.000],
    ["M9", 642.000, 48.000],
    ["M9", 642.000, 52.000],
    ["M9", 642.000, 56.000],
    ["M9", 658.000, 94.000],
    ["M9", 658.000, 98.000],
    ["M9", 658.000, 102.000],
    ["M9", 658.000, 106.000],
    ["M9", 650.000, 94.000],
    ["M9", 650.000, 98.000],
    ["M9", 650.000, 102.000],
    ["M9", 650.000, 106.000],
    ["M9", 642.000, 94.000],
    ["M9", 642.000, 98.000],
    ["M9", 642.000, 102.000],
    ["M9", 642.000, 106.000],
    ["M9", 658.000, 144.000],
    ["M9", 658.000, 148.000],
    ["M9", 658.000, 152.000],
    ["M9", 658.000, 156.000],
    ["M9", 650.000, 144.000],
    ["M9", 650.000, 148.000],
    ["M9", 650.000, 152.000],
    ["M9", 650.000, 156.000],
    ["M9", 642.000, 144.000],
    ["M9", 642.000, 148.000],
    ["M9", 642.000, 152.000],
    ["M9", 642.000, 156.000],
    ["M9", 706.000, 44.000],
    ["M9", 706.000, 48.000],
    ["M9", 706.000, 52.000],
    ["M9", 706.000, 56.000],
    ["M9", 698.000, 44.000],
    ["M9", 698.000, 48.000],
    ["M9", 698.000, 52.000],
    ["M9", 698.000, 56.000],
    ["M9", 706.000, 94.000],
    ["M9", 706.000, 98.000],
    ["M9", 706.000, 102.000],
    ["M9", 706.000, 106.000],
    ["M9", 698.000, 94.000],
    ["M9", 698.000, 98.000],
    ["M9", 698.000, 102.000],
    ["M9", 698.000, 106.000],
    ["M9", 706.000, 144.000],
    ["M9", 706.000, 148.000],
    ["M9", 706.000, 152.000],
    ["M9", 706.000, 156.000],
    ["M9", 698.000, 144.000],
    ["M9", 698.000, 148.000],
    ["M9", 698.000, 152.000],
    ["M9", 698.000, 156.000],
    ["M9", 754.000, 44.000],
    ["M9", 754.000, 48.000],
    ["M9", 754.000, 52.000],
    ["M9", 754.000, 56.000],
    ["M9", 746.000, 44.000],
    ["M9", 746.000, 48.000],
    ["M9", 746.000, 52.000],
    ["M9", 746.000, 56.000],
    ["M9", 754.000, 94.000],
    ["M9", 754.000, 98.000],
    ["M9", 754.000, 102.000],
    ["M9", 754.000, 106.000],
    ["M9", 746.000, 94.000],
    ["M9", 746.000, 98.000],
    ["M9", 746.000, 102.000],
    ["M9", 746.000, 106.000],
    ["M9", 754.000, 144.000],
    ["M9", 754.000, 148.000],
    ["M9", 754.000, 152.000],
    ["M9", 754.000, 156.000],
    ["M9", 746.000, 144.000],
    ["M9", 746.000, 148.000],
    ["M9", 746.000, 152.000],
    ["M9", 746.000, 156.000],
    ["M9", 802.000, 44.000],
    ["M9", 802.000, 48.000],
    ["M9", 802.000, 52.000],
    ["M9", 802.000, 56.000],
    ["M9", 794.000, 44.000],
    ["M9", 794.000, 48.000],
    ["M9", 794.000, 52.000],
    ["M9", 794.000, 56.000],
    ["M9", 802.000, 94.000],
    ["M9", 802.000, 98.000],
    ["M9", 802.000, 102.000],
    ["M9", 802.000, 106.000],
    ["M9", 794.000, 94.000],
    ["M9", 794.000, 98.000],
    ["M9", 794.000, 102.000],
    ["M9", 794.000, 106.000],
    ["M9", 802.000, 144.000],
    ["M9", 802.000, 148.000],
    ["M9", 802.000, 152.000],
    ["M9", 802.000, 156.000],
    ["M9", 794.000, 144.000],
    ["M9", 794.000, 148.000],
    ["M9", 794.000, 152.000],
    ["M9", 794.000, 156.000],
    ["M9", 858.000, 44.000],
    ["M9", 858.000, 48.000],
    ["M9", 858.000, 52.000],
    ["M9", 858.000, 56.000],
    ["M9", 850.000, 44.000],
    ["M9", 850.000, 48.000],
    ["M9", 850.000, 52.000],
    ["M9", 850.000, 56.000],
    ["M9", 842.000, 44.000],
    ["M9", 842.000, 48.000],
    ["M9", 842.000, 52.000],
    ["M9", 842.000, 56.000],
    ["M9", 858.000, 94.000],
    ["M9", 858.000, 98.000],
    ["M9", 858.000, 102.000],
    ["M9", 858.000, 106.000],
    ["M9", 850.000, 94.000],
    ["M9", 850.000, 98.000],
    ["M9", 850.000, 102.000],
    ["M9", 850.000, 106.000],
    ["M9", 842.000, 94.000],
    ["M9", 842.000, 98.000],
    ["M9", 842.000, 102.000],
    ["M9", 842.000, 106.000],
    ["M9", 858.000, 144.000],
    ["M9", 858.000, 148.000],
    ["M9", 858.000, 152.000],
    ["M9", 858.000, 156.000],
    ["M9", 850.000, 144.000],
    ["M9", 850.000, 148.000],
    ["M9", 850.000, 152.000],
    ["M9", 850.000, 156.000],
    ["M9", 842.000, 144.000],
    ["M9", 842.000, 148.000],
    ["M9", 842.000, 152.000],
    ["M9", 842.000, 156.000],
]
