# release 1.2 base: final.gds and final.def of the spare ECO at commit 5ee98c2, built from a clean clone with make ecos THREADS=8
# written by: scripts/layout_digest.py --gds /var/cache/rel12c-build/eco/spare_cells/final.gds --def /var/cache/rel12c-build/eco/spare_cells/final.def --title 'release 1.2 base: final.gds and final.def of the spare ECO at commit 5ee98c2, built from a clean clone with make ecos THREADS=8' --write eco/status_counters/base.digest
# name, layer/datatype, flattened shapes, SHA-256; the last line is the DEF's components
Activ.drawing        1/0        9196063 3b5a03abddb2ea779d18adf4d263f44c0fc3d28797412162d0e6cee345589a81
GatPoly.drawing      5/0        7174386 247d2502afaf2346ec26df3e94e1a92e8fb3f34ec8f6fe7ab13ed6010f8051a2
Cont.drawing         6/0       15682864 1fade418cc7f21ce9dc00a467143cefdb58cd4b1cbf1e2bb53c9e207ceda5633
Metal1.drawing       8/0       15173147 57e9adcbfba4d2dbcffd1ec5d9767744b018c2c880364128ae5080add1388f85
Metal1.pin           8/2        1032761 49e094e4b5bc19ed2b82226222283ab465d4867a446eaad3821ffa5ddc8a4628
Metal1.text          8/25        673332 51410b86eab01cc605badd398a991811714b94089706103de10fc62f140a1a65
Metal1.res           8/29           222 81c3615ea9fcf14867ff16727e2ae566adf77f098df088cddd946cf7fbf1573f
Metal2.drawing       10/0       6860866 6f9e0478465626918bb88d18e50fa96f420b51cd28ef502a0132fe9ee25eb04c
Metal2.pin           10/2       6122221 5b667d6f18d047a022b3b6f91b53a89f41e463878f7e5dbf4a4ae763c1e6decd
Metal2.text          10/25      3941581 8e489f8fdc26ab5303b09eeb220d4b9fcbddfd910b4c3cc845df06545748be21
Metal2.res           10/29      1081616 38c3ecdb45ffc20f6bc1c1d3f0c83c35aa43a8a61cc84430b5f18c361eb7aa98
pSD.drawing          14/0       1818984 01675ddf6d4182ee3624e3a332904293f1162019bc117058d8393401c386256a
DigiBnd.drawing      16/0        666558 d704f258b17c7c02024e7576d9d25ca36283e093d53d1721bf659e4ca60a8ba8
Via1.drawing         19/0       5828489 bb996a1e1e38f647e7ae0c1d70ad3aae768c426344f68ddf8bbe1b7a739c7f12
SRAM.drawing         25/0        618048 f16146e8f547ab24c1585313192bc7c685a55909d6255284ce22fd1ef82a4021
Via2.drawing         29/0       2756857 6f362e50628f20012964fa55ea90503e9bed6c0fd5f5ef24773ae2e5c8b4e4ce
Metal3.drawing       30/0       2725662 bbaf05a273ace91e95ecc93a5cce4a8d3052e5a81b0d83ef06bddccb6e6d0e1c
Metal3.pin           30/2       2865646 eb9a077255c991b02970ceab9913e4537ea6f895c03bfef2435d81a4e7b573c4
Metal3.text          30/25      1683118 ca5deaa3728c3b5b2872219be4d7d07c404846dcf743f8b8d17b06b48fb67604
Metal3.res           30/29       547200 2f97edbafef3ad10eca117ce9e4a4384a05dfe2935dc35d79fc2d4b2f0a4f4dc
NWell.drawing        31/0       1457475 460c086d4c1a30f2045ff55291673ea7f06eff985fe8dacca118db55d37a1a01
Via3.drawing         49/0       1441262 135e06ff00762f2c6863fb71d2f537fcd46f0f4b041f9b18e22af68b1633febf
Metal4.drawing       50/0        352383 1a2590f85ffe050ddf3a574e79cd16567b3f8adfea7ef0683be997c45dbda7d9
Metal4.pin           50/2          1749 5e7291b030add16378d661c251bcc731199b7e054a01516bf5d94907756b4d5d
Metal4.text          50/25         1749 7fc52aa01a44395cbd7a59aba5e262c9c6c704e367e0f0a341e429ec22ca003b
TEXT.drawing         63/0       6571118 d88adefd205c5292b2b98dab603c36cebea9b892e3e4505658132cfae57d882c
Via4.drawing         66/0        372389 683ce3e654a59eadff6ac446d132b72d517a3707c06049738129dc89f888bfc9
Metal5.drawing       67/0        114776 f9d1d4d9a337df80da09e3741ed365cf227dd438237540ccfa2fbd223d39cd06
Recog.diode          99/31          402 b752c341830d8880f0545160f45ead695defef409572d3e0f3bf7134b573e2c1
TopVia1.drawing      125/0        60818 24e105c42d2defea7feaf32141d5761897e3e04c37c11e4c7e3a45f72d857a38
TopMetal1.drawing    126/0        30691 3900fdbf7d584377d4d6a7992971b0ba1848af4d42c47381d526ea94fc1c1e2b
TopMetal1.pin        126/2          141 ea504d430d4d99756b5c0259ddf6ceab499dd86eda1778347c8b9ab3daf40de9
TopMetal1.text       126/25           2 3ad9288525a6fe7f29ee8d6d6a51b53dffc4520e660955fa4a39b23936c039a5
prBoundary.boundary  189/4       237391 2fd18b325507f93af213425748e436d03480a37c80e36d91bd5259d0bc8bde4d
def                  COMPONENTS    236182 96c528615850f6b6b5366eba18175d4f7d4f6fb55bcb81414d971d6286bfc4ee
