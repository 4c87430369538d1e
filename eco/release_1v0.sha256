# SHA-256 of release 1.0's views, from the hand-off manifest of run r11
6b8a22169366ca7d5739d4f7b6b005d7be0de5ed7541d957f5fdf3241428b46c  sourwood_xse.lef
17549d22c94c78f79805dfc0b0a5619b02674cfc49b1fccf8b0bc88938e11a8c  sourwood_xse.v
ea01aa2bcee6155189d10f48e01f89565270740a94d260af25d0855ffd27e746  sourwood_xse_SS.spef
bf690a9f7cb4fd06a563c9c28ba39313cc83f2f283534250e20d171cdb4e3595  sourwood_xse_TT.spef
a4dcae6d852ed6b559189e497a9f3db9fd58b15b0fe4415093a2b35d5a2db832  sourwood_xse_FF.spef
