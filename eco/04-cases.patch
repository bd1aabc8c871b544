diff -ruN a/tests/cases/axi/axi.hex b/tests/cases/axi/axi.hex
--- a/tests/cases/axi/axi.hex
+++ b/tests/cases/axi/axi.hex
@@ -6,355 +6,365 @@
 00000064202400000000ffffffff
 00000074202800000000ffffffff
 00000084202c00000000ffffffff
-00000094210000000000000101ff
-000000a4210400000000000101ff
-000000b421080000027c000007ff
-000000c4210c0000fefe0000ffff
-000000d4211000000000ffffffff
-000000e4211400000040000000ff
-000000f4214000000000000101ff
-00000104214400000000000101ff
-0000011421480000027c000007ff
-00000124214c0000fefe0000ffff
-00000134215000000000ffffffff
-00000144215400000040000000ff
-00000154200800000000ffffffff
-00000164201800000000ffffffff
-00000174203000000000ffffffff
-0000018420fc00000000ffffffff
-00000194211800000000ffffffff
-000001a4213c00000000ffffffff
-000001b4215800000000ffffffff
-000001c4218000000000ffffffff
-000001d4280000000000ffffffff
-000001e42ffc00000000ffffffff
-000001f41000ffffffff00000000
-000002041004ffffffff00000000
-000002141010ffffffff00000000
-000002241020ffffffff00000000
-000002341024ffffffff00000000
-000002441028ffffffff00000000
-00000254102cffffffff00000000
-000002641100ffffffff00000000
-000002741104ffffffff00000000
-000002841108ffffffff00000000
-00000294110cffffffff00000000
-000002a41110ffffffff00000000
-000002b41114ffffffff00000000
-000002c41140ffffffff00000000
-000002d41144ffffffff00000000
-000002e41148ffffffff00000000
-000002f4114cffffffff00000000
-000003041150ffffffff00000000
-000003141154ffffffff00000000
-000003241008ffffffff00000000
-000003341018ffffffff00000000
-000003441030ffffffff00000000
-0000035410fcffffffff00000000
-000003641118ffffffff00000000
-00000374113cffffffff00000000
-000003841158ffffffff00000000
-000003941180ffffffff00000000
-000003a41800ffffffff00000000
-000003b41ffcffffffff00000000
-000003c420004443494dffffffff
-000003d42004000000080000000f
-000003e420100000000700000007
-000003f420140000000000000001
-00000404202000000000ffffffff
-00000414202400000000ffffffff
-00000424202800000000ffffffff
-00000434202c00000000ffffffff
-000004442100000101ff000101ff
-000004542104000101ff000101ff
-000004642108000007ff000007ff
-00000474210c0000ffff0000ffff
-000004842110ffffffffffffffff
-000004942114000000ff000000ff
-000004a42140000101ff000101ff
-000004b42144000101ff000101ff
-000004c42148000007ff000007ff
-000004d4214c0000ffff0000ffff
-000004e42150ffffffffffffffff
-000004f42154000000ff000000ff
-00000504200800000000ffffffff
-00000514201800000000ffffffff
-00000524203000000000ffffffff
-0000053420fc00000000ffffffff
-00000544211800000000ffffffff
-00000554213c00000000ffffffff
-00000564215800000000ffffffff
-00000574218000000000ffffffff
-00000584280000000000ffffffff
-000005942ffc00000000ffffffff
-000005a410005a5a5a5a00000000
-000005b410045a5a5a5a00000000
-000005c410105a5a5a5a00000000
-000005d410205a5a5a5a00000000
-000005e410245a5a5a5a00000000
-000005f410285a5a5a5a00000000
-00000604102c5a5a5a5a00000000
-0000061411005a5a5a5a00000000
-0000062411045a5a5a5a00000000
-0000063411085a5a5a5a00000000
-00000644110c5a5a5a5a00000000
-0000065411105a5a5a5a00000000
-0000066411145a5a5a5a00000000
-0000067411405a5a5a5a00000000
-0000068411445a5a5a5a00000000
-0000069411485a5a5a5a00000000
-000006a4114c5a5a5a5a00000000
-000006b411505a5a5a5a00000000
-000006c411545a5a5a5a00000000
-000006d410085a5a5a5a00000000
-000006e410185a5a5a5a00000000
-000006f410305a5a5a5a00000000
-0000070410fc5a5a5a5a00000000
-0000071411185a5a5a5a00000000
-00000724113c5a5a5a5a00000000
-0000073411585a5a5a5a00000000
-0000074411805a5a5a5a00000000
-0000075418005a5a5a5a00000000
-000007641ffc5a5a5a5a00000000
-0000077420004443494dffffffff
-000007842004000000080000000f
-0000079420100000000200000007
-000007a420140000000000000001
-000007b4202000000000ffffffff
-000007c4202400000000ffffffff
-000007d4202800000000ffffffff
-000007e4202c00000000ffffffff
-000007f421000000005a000101ff
-0000080421040000005a000101ff
-0000081421080000025a000007ff
-00000824210c00005a5a0000ffff
-0000083421105a5a5a5affffffff
-0000084421140000005a000000ff
-0000085421400000005a000101ff
-0000086421440000005a000101ff
-0000087421480000025a000007ff
-00000884214c00005a5a0000ffff
-0000089421505a5a5a5affffffff
-000008a421540000005a000000ff
-000008b4200800000000ffffffff
-000008c4201800000000ffffffff
-000008d4203000000000ffffffff
-000008e420fc00000000ffffffff
-000008f4211800000000ffffffff
-00000904213c00000000ffffffff
-00000914215800000000ffffffff
-00000924218000000000ffffffff
-00000934280000000000ffffffff
-000009442ffc00000000ffffffff
-000009541000a5a5a5a500000000
-000009641004a5a5a5a500000000
-000009741010a5a5a5a500000000
-000009841020a5a5a5a500000000
-000009941024a5a5a5a500000000
-000009a41028a5a5a5a500000000
-000009b4102ca5a5a5a500000000
-000009c41100a5a5a5a500000000
-000009d41104a5a5a5a500000000
-000009e41108a5a5a5a500000000
-000009f4110ca5a5a5a500000000
-00000a041110a5a5a5a500000000
-00000a141114a5a5a5a500000000
-00000a241140a5a5a5a500000000
-00000a341144a5a5a5a500000000
-00000a441148a5a5a5a500000000
-00000a54114ca5a5a5a500000000
-00000a641150a5a5a5a500000000
-00000a741154a5a5a5a500000000
-00000a841008a5a5a5a500000000
-00000a941018a5a5a5a500000000
-00000aa41030a5a5a5a500000000
-00000ab410fca5a5a5a500000000
-00000ac41118a5a5a5a500000000
-00000ad4113ca5a5a5a500000000
-00000ae41158a5a5a5a500000000
-00000af41180a5a5a5a500000000
-00000b041800a5a5a5a500000000
-00000b141ffca5a5a5a500000000
-00000b2420004443494dffffffff
-00000b342004000000080000000f
-00000b4420100000000500000007
-00000b5420140000000000000001
-00000b64202000000000ffffffff
-00000b74202400000000ffffffff
-00000b84202800000000ffffffff
-00000b94202c00000000ffffffff
-00000ba42100000101a5000101ff
-00000bb42104000101a5000101ff
-00000bc42108000005a5000007ff
-00000bd4210c0000a5a50000ffff
-00000be42110a5a5a5a5ffffffff
-00000bf42114000000a5000000ff
-00000c042140000101a5000101ff
-00000c142144000101a5000101ff
-00000c242148000005a5000007ff
-00000c34214c0000a5a50000ffff
-00000c442150a5a5a5a5ffffffff
-00000c542154000000a5000000ff
-00000c64200800000000ffffffff
-00000c74201800000000ffffffff
-00000c84203000000000ffffffff
-00000c9420fc00000000ffffffff
-00000ca4211800000000ffffffff
-00000cb4213c00000000ffffffff
-00000cc4215800000000ffffffff
-00000cd4218000000000ffffffff
-00000ce4280000000000ffffffff
-00000cf42ffc00000000ffffffff
-00000d0410000000000000000000
-00000d1410040000000000000000
-00000d2410100000000000000000
-00000d3410200000000000000000
-00000d4410240000000000000000
-00000d5410280000000000000000
-00000d64102c0000000000000000
-00000d7411000000000000000000
-00000d8411040000000000000000
-00000d9411080000000000000000
-00000da4110c0000000000000000
-00000db411100000000000000000
-00000dc411140000000000000000
-00000dd411400000000000000000
-00000de411440000000000000000
-00000df411480000000000000000
-00000e04114c0000000000000000
-00000e1411500000000000000000
-00000e2411540000000000000000
-00000e3410080000000000000000
-00000e4410180000000000000000
-00000e5410300000000000000000
-00000e6410fc0000000000000000
-00000e7411180000000000000000
-00000e84113c0000000000000000
-00000e9411580000000000000000
-00000ea411800000000000000000
-00000eb418000000000000000000
-00000ec41ffc0000000000000000
-00000ed420004443494dffffffff
-00000ee42004000000080000000f
-00000ef420100000000000000007
-00000f0420140000000000000001
-00000f14202000000000ffffffff
-00000f24202400000000ffffffff
-00000f34202800000000ffffffff
-00000f44202c00000000ffffffff
-00000f54210000000000000101ff
-00000f64210400000000000101ff
-00000f74210800000000000007ff
-00000f84210c000000000000ffff
-00000f94211000000000ffffffff
-00000fa4211400000000000000ff
-00000fb4214000000000000101ff
-00000fc4214400000000000101ff
-00000fd4214800000000000007ff
-00000fe4214c000000000000ffff
-00000ff4215000000000ffffffff
-00001004215400000000000000ff
-00001014200800000000ffffffff
-00001024201800000000ffffffff
-00001034203000000000ffffffff
-0000104420fc00000000ffffffff
-00001054211800000000ffffffff
-00001064213c00000000ffffffff
-00001074215800000000ffffffff
-00001084218000000000ffffffff
-00001094280000000000ffffffff
-000010a42ffc00000000ffffffff
-000010b410140000000100000000
-000010c420140000000100000001
-000010d410140000000000000000
-000010e420140000000100000001
-000010f41010ffffffff00000005
-0000110420100000000700000007
-000011141010ff00ff000000000a
-0000112420100000000700000007
-000011341100ffffffff00000005
-000011442100000100ff000101ff
-000011541100ff00ff000000000a
-000011642100000101ff000101ff
-000011741104ffffffff00000005
-000011842104000100ff000101ff
-000011941104ff00ff000000000a
-000011a42104000101ff000101ff
-000011b41108ffffffff00000005
-000011c42108000000ff000007ff
-000011d41108ff00ff000000000a
-000011e42108000007ff000007ff
-000011f4110cffffffff00000005
-00001204210c000000ff0000ffff
-00001214110cff00ff000000000a
-00001224210c0000ffff0000ffff
-000012341110ffffffff00000005
-00001244211000ff00ffffffffff
-000012541110ff00ff000000000a
-000012642110ffffffffffffffff
-000012741114ffffffff00000005
-000012842114000000ff000000ff
-000012941114ff00ff000000000a
-000012a42114000000ff000000ff
-000012b41140ffffffff00000005
-000012c42140000100ff000101ff
-000012d41140ff00ff000000000a
-000012e42140000101ff000101ff
-000012f41144ffffffff00000005
-000013042144000100ff000101ff
-000013141144ff00ff000000000a
-000013242144000101ff000101ff
-000013341148ffffffff00000005
-000013442148000000ff000007ff
-000013541148ff00ff000000000a
-000013642148000007ff000007ff
-00001374114cffffffff00000005
-00001384214c000000ff0000ffff
-00001394114cff00ff000000000a
-000013a4214c0000ffff0000ffff
-000013b41150ffffffff00000005
-000013c4215000ff00ffffffffff
-000013d41150ff00ff000000000a
-000013e42150ffffffffffffffff
-000013f41154ffffffff00000005
-000014042154000000ff000000ff
-000014141154ff00ff000000000a
-000014242154000000ff000000ff
-0000143410100123456700000000
-0000144411000123456700000000
-0000145411040123456700000000
-0000146411080123456700000000
-00001474110c0123456700000000
-0000148411100123456700000000
-0000149411140123456700000000
-000014a411400123456700000000
-000014b411440123456700000000
-000014c411480123456700000000
-000014d4114c0123456700000000
-000014e411500123456700000000
-000014f411540123456700000000
-0000150440000000000400000000
-0000152c20004443494dffffffff
-0000153c2004000000080000000f
-0000154c20100000000200000007
-0000155c20140000000000000001
-0000156c202000000000ffffffff
-0000157c202400000000ffffffff
-0000158c202800000000ffffffff
-0000159c202c00000000ffffffff
-000015ac210000000000000101ff
-000015bc210400000000000101ff
-000015cc21080000027c000007ff
-000015dc210c0000fefe0000ffff
-000015ec211000000000ffffffff
-000015fc211400000040000000ff
-0000160c214000000000000101ff
-0000161c214400000000000101ff
-0000162c21480000027c000007ff
-0000163c214c0000fefe0000ffff
-0000164c215000000000ffffffff
-0000165c215400000040000000ff
-0000166c1014000000010000000e
-0000167c20140000000000000001
-000016d000000000000000000000
+00000094203000000000ffffffff
+000000a4210000000000000101ff
+000000b4210400000000000101ff
+000000c421080000027c000007ff
+000000d4210c0000fefe0000ffff
+000000e4211000000000ffffffff
+000000f4211400000040000000ff
+00000104214000000000000101ff
+00000114214400000000000101ff
+0000012421480000027c000007ff
+00000134214c0000fefe0000ffff
+00000144215000000000ffffffff
+00000154215400000040000000ff
+00000164200800000000ffffffff
+00000174201800000000ffffffff
+00000184203400000000ffffffff
+0000019420fc00000000ffffffff
+000001a4211800000000ffffffff
+000001b4213c00000000ffffffff
+000001c4215800000000ffffffff
+000001d4218000000000ffffffff
+000001e4280000000000ffffffff
+000001f42ffc00000000ffffffff
+000002041000ffffffff00000000
+000002141004ffffffff00000000
+000002241010ffffffff00000000
+000002341020ffffffff00000000
+000002441024ffffffff00000000
+000002541028ffffffff00000000
+00000264102cffffffff00000000
+000002741030ffffffff00000000
+000002841100ffffffff00000000
+000002941104ffffffff00000000
+000002a41108ffffffff00000000
+000002b4110cffffffff00000000
+000002c41110ffffffff00000000
+000002d41114ffffffff00000000
+000002e41140ffffffff00000000
+000002f41144ffffffff00000000
+000003041148ffffffff00000000
+00000314114cffffffff00000000
+000003241150ffffffff00000000
+000003341154ffffffff00000000
+000003441008ffffffff00000000
+000003541018ffffffff00000000
+000003641034ffffffff00000000
+0000037410fcffffffff00000000
+000003841118ffffffff00000000
+00000394113cffffffff00000000
+000003a41158ffffffff00000000
+000003b41180ffffffff00000000
+000003c41800ffffffff00000000
+000003d41ffcffffffff00000000
+000003e420004443494dffffffff
+000003f42004000000080000000f
+0000040420100000000700000007
+0000041420140000000000000001
+00000424202000000000ffffffff
+00000434202400000000ffffffff
+00000444202800000000ffffffff
+00000454202c00000000ffffffff
+00000464203000000000ffffffff
+000004742100000101ff000101ff
+000004842104000101ff000101ff
+000004942108000007ff000007ff
+000004a4210c0000ffff0000ffff
+000004b42110ffffffffffffffff
+000004c42114000000ff000000ff
+000004d42140000101ff000101ff
+000004e42144000101ff000101ff
+000004f42148000007ff000007ff
+00000504214c0000ffff0000ffff
+000005142150ffffffffffffffff
+000005242154000000ff000000ff
+00000534200800000000ffffffff
+00000544201800000000ffffffff
+00000554203400000000ffffffff
+0000056420fc00000000ffffffff
+00000574211800000000ffffffff
+00000584213c00000000ffffffff
+00000594215800000000ffffffff
+000005a4218000000000ffffffff
+000005b4280000000000ffffffff
+000005c42ffc00000000ffffffff
+000005d410005a5a5a5a00000000
+000005e410045a5a5a5a00000000
+000005f410105a5a5a5a00000000
+0000060410205a5a5a5a00000000
+0000061410245a5a5a5a00000000
+0000062410285a5a5a5a00000000
+00000634102c5a5a5a5a00000000
+0000064410305a5a5a5a00000000
+0000065411005a5a5a5a00000000
+0000066411045a5a5a5a00000000
+0000067411085a5a5a5a00000000
+00000684110c5a5a5a5a00000000
+0000069411105a5a5a5a00000000
+000006a411145a5a5a5a00000000
+000006b411405a5a5a5a00000000
+000006c411445a5a5a5a00000000
+000006d411485a5a5a5a00000000
+000006e4114c5a5a5a5a00000000
+000006f411505a5a5a5a00000000
+0000070411545a5a5a5a00000000
+0000071410085a5a5a5a00000000
+0000072410185a5a5a5a00000000
+0000073410345a5a5a5a00000000
+0000074410fc5a5a5a5a00000000
+0000075411185a5a5a5a00000000
+00000764113c5a5a5a5a00000000
+0000077411585a5a5a5a00000000
+0000078411805a5a5a5a00000000
+0000079418005a5a5a5a00000000
+000007a41ffc5a5a5a5a00000000
+000007b420004443494dffffffff
+000007c42004000000080000000f
+000007d420100000000200000007
+000007e420140000000000000001
+000007f4202000000000ffffffff
+00000804202400000000ffffffff
+00000814202800000000ffffffff
+00000824202c00000000ffffffff
+00000834203000000000ffffffff
+0000084421000000005a000101ff
+0000085421040000005a000101ff
+0000086421080000025a000007ff
+00000874210c00005a5a0000ffff
+0000088421105a5a5a5affffffff
+0000089421140000005a000000ff
+000008a421400000005a000101ff
+000008b421440000005a000101ff
+000008c421480000025a000007ff
+000008d4214c00005a5a0000ffff
+000008e421505a5a5a5affffffff
+000008f421540000005a000000ff
+00000904200800000000ffffffff
+00000914201800000000ffffffff
+00000924203400000000ffffffff
+0000093420fc00000000ffffffff
+00000944211800000000ffffffff
+00000954213c00000000ffffffff
+00000964215800000000ffffffff
+00000974218000000000ffffffff
+00000984280000000000ffffffff
+000009942ffc00000000ffffffff
+000009a41000a5a5a5a500000000
+000009b41004a5a5a5a500000000
+000009c41010a5a5a5a500000000
+000009d41020a5a5a5a500000000
+000009e41024a5a5a5a500000000
+000009f41028a5a5a5a500000000
+00000a04102ca5a5a5a500000000
+00000a141030a5a5a5a500000000
+00000a241100a5a5a5a500000000
+00000a341104a5a5a5a500000000
+00000a441108a5a5a5a500000000
+00000a54110ca5a5a5a500000000
+00000a641110a5a5a5a500000000
+00000a741114a5a5a5a500000000
+00000a841140a5a5a5a500000000
+00000a941144a5a5a5a500000000
+00000aa41148a5a5a5a500000000
+00000ab4114ca5a5a5a500000000
+00000ac41150a5a5a5a500000000
+00000ad41154a5a5a5a500000000
+00000ae41008a5a5a5a500000000
+00000af41018a5a5a5a500000000
+00000b041034a5a5a5a500000000
+00000b1410fca5a5a5a500000000
+00000b241118a5a5a5a500000000
+00000b34113ca5a5a5a500000000
+00000b441158a5a5a5a500000000
+00000b541180a5a5a5a500000000
+00000b641800a5a5a5a500000000
+00000b741ffca5a5a5a500000000
+00000b8420004443494dffffffff
+00000b942004000000080000000f
+00000ba420100000000500000007
+00000bb420140000000000000001
+00000bc4202000000000ffffffff
+00000bd4202400000000ffffffff
+00000be4202800000000ffffffff
+00000bf4202c00000000ffffffff
+00000c04203000000000ffffffff
+00000c142100000101a5000101ff
+00000c242104000101a5000101ff
+00000c342108000005a5000007ff
+00000c44210c0000a5a50000ffff
+00000c542110a5a5a5a5ffffffff
+00000c642114000000a5000000ff
+00000c742140000101a5000101ff
+00000c842144000101a5000101ff
+00000c942148000005a5000007ff
+00000ca4214c0000a5a50000ffff
+00000cb42150a5a5a5a5ffffffff
+00000cc42154000000a5000000ff
+00000cd4200800000000ffffffff
+00000ce4201800000000ffffffff
+00000cf4203400000000ffffffff
+00000d0420fc00000000ffffffff
+00000d14211800000000ffffffff
+00000d24213c00000000ffffffff
+00000d34215800000000ffffffff
+00000d44218000000000ffffffff
+00000d54280000000000ffffffff
+00000d642ffc00000000ffffffff
+00000d7410000000000000000000
+00000d8410040000000000000000
+00000d9410100000000000000000
+00000da410200000000000000000
+00000db410240000000000000000
+00000dc410280000000000000000
+00000dd4102c0000000000000000
+00000de410300000000000000000
+00000df411000000000000000000
+00000e0411040000000000000000
+00000e1411080000000000000000
+00000e24110c0000000000000000
+00000e3411100000000000000000
+00000e4411140000000000000000
+00000e5411400000000000000000
+00000e6411440000000000000000
+00000e7411480000000000000000
+00000e84114c0000000000000000
+00000e9411500000000000000000
+00000ea411540000000000000000
+00000eb410080000000000000000
+00000ec410180000000000000000
+00000ed410340000000000000000
+00000ee410fc0000000000000000
+00000ef411180000000000000000
+00000f04113c0000000000000000
+00000f1411580000000000000000
+00000f2411800000000000000000
+00000f3418000000000000000000
+00000f441ffc0000000000000000
+00000f5420004443494dffffffff
+00000f642004000000080000000f
+00000f7420100000000000000007
+00000f8420140000000000000001
+00000f94202000000000ffffffff
+00000fa4202400000000ffffffff
+00000fb4202800000000ffffffff
+00000fc4202c00000000ffffffff
+00000fd4203000000000ffffffff
+00000fe4210000000000000101ff
+00000ff4210400000000000101ff
+00001004210800000000000007ff
+00001014210c000000000000ffff
+00001024211000000000ffffffff
+00001034211400000000000000ff
+00001044214000000000000101ff
+00001054214400000000000101ff
+00001064214800000000000007ff
+00001074214c000000000000ffff
+00001084215000000000ffffffff
+00001094215400000000000000ff
+000010a4200800000000ffffffff
+000010b4201800000000ffffffff
+000010c4203400000000ffffffff
+000010d420fc00000000ffffffff
+000010e4211800000000ffffffff
+000010f4213c00000000ffffffff
+00001104215800000000ffffffff
+00001114218000000000ffffffff
+00001124280000000000ffffffff
+000011342ffc00000000ffffffff
+0000114410140000000100000000
+0000115420140000000100000001
+0000116410140000000000000000
+0000117420140000000100000001
+000011841010ffffffff00000005
+0000119420100000000700000007
+000011a41010ff00ff000000000a
+000011b420100000000700000007
+000011c41100ffffffff00000005
+000011d42100000100ff000101ff
+000011e41100ff00ff000000000a
+000011f42100000101ff000101ff
+000012041104ffffffff00000005
+000012142104000100ff000101ff
+000012241104ff00ff000000000a
+000012342104000101ff000101ff
+000012441108ffffffff00000005
+000012542108000000ff000007ff
+000012641108ff00ff000000000a
+000012742108000007ff000007ff
+00001284110cffffffff00000005
+00001294210c000000ff0000ffff
+000012a4110cff00ff000000000a
+000012b4210c0000ffff0000ffff
+000012c41110ffffffff00000005
+000012d4211000ff00ffffffffff
+000012e41110ff00ff000000000a
+000012f42110ffffffffffffffff
+000013041114ffffffff00000005
+000013142114000000ff000000ff
+000013241114ff00ff000000000a
+000013342114000000ff000000ff
+000013441140ffffffff00000005
+000013542140000100ff000101ff
+000013641140ff00ff000000000a
+000013742140000101ff000101ff
+000013841144ffffffff00000005
+000013942144000100ff000101ff
+000013a41144ff00ff000000000a
+000013b42144000101ff000101ff
+000013c41148ffffffff00000005
+000013d42148000000ff000007ff
+000013e41148ff00ff000000000a
+000013f42148000007ff000007ff
+00001404114cffffffff00000005
+00001414214c000000ff0000ffff
+00001424114cff00ff000000000a
+00001434214c0000ffff0000ffff
+000014441150ffffffff00000005
+00001454215000ff00ffffffffff
+000014641150ff00ff000000000a
+000014742150ffffffffffffffff
+000014841154ffffffff00000005
+000014942154000000ff000000ff
+000014a41154ff00ff000000000a
+000014b42154000000ff000000ff
+000014c410100123456700000000
+000014d411000123456700000000
+000014e411040123456700000000
+000014f411080123456700000000
+00001504110c0123456700000000
+0000151411100123456700000000
+0000152411140123456700000000
+0000153411400123456700000000
+0000154411440123456700000000
+0000155411480123456700000000
+00001564114c0123456700000000
+0000157411500123456700000000
+0000158411540123456700000000
+0000159440000000000400000000
+000015bc20004443494dffffffff
+000015cc2004000000080000000f
+000015dc20100000000200000007
+000015ec20140000000000000001
+000015fc202000000000ffffffff
+0000160c202400000000ffffffff
+0000161c202800000000ffffffff
+0000162c202c00000000ffffffff
+0000163c203000000000ffffffff
+0000164c210000000000000101ff
+0000165c210400000000000101ff
+0000166c21080000027c000007ff
+0000167c210c0000fefe0000ffff
+0000168c211000000000ffffffff
+0000169c211400000040000000ff
+000016ac214000000000000101ff
+000016bc214400000000000101ff
+000016cc21480000027c000007ff
+000016dc214c0000fefe0000ffff
+000016ec215000000000ffffffff
+000016fc215400000040000000ff
+0000170c1014000000010000000e
+0000171c20140000000000000001
+0000177000000000000000000000
 ffffffffffffffffffffffffffff
diff -ruN a/tests/cases/axi/case.txt b/tests/cases/axi/case.txt
--- a/tests/cases/axi/case.txt
+++ b/tests/cases/axi/case.txt
@@ -5,11 +5,12 @@
 est_cycles 25618
 fft_beats 0
 eq_beats 0
-axi_ops 359
+axi_ops 369
 dm_beats 0
 dm_weighted 0
-end_cycle 5840
+end_cycle 6000
 estimated 0
 skipped 0
 errors 0
+erased 0
 closest_decision_cycles None
diff -ruN a/tests/cases/backpressure/axi.hex b/tests/cases/backpressure/axi.hex
--- a/tests/cases/backpressure/axi.hex
+++ b/tests/cases/backpressure/axi.hex
@@ -7,11 +7,232 @@
 0000005a11440001000200000000
 0000006a11509aa6a29e00000000
 0000007a11540000002000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
+0000722270300000000000000000
 0000dac050000000000200000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
+00010e1c70300000000000000000
 00025990202000000004ffffffff
 000259a4202400000000ffffffff
 000259b8202800000000ffffffff
 000259cc202c00006412ffffffff
 000259e020140000000000000001
-00025a5800000000000000000000
+000259f42030000000beffffffff
+00025a6c00000000000000000000
 ffffffffffffffffffffffffffff
diff -ruN a/tests/cases/backpressure/case.txt b/tests/cases/backpressure/case.txt
--- a/tests/cases/backpressure/case.txt
+++ b/tests/cases/backpressure/case.txt
@@ -5,11 +5,14 @@
 est_cycles 25618
 fft_beats 9920
 eq_beats 4400
-axi_ops 16
+axi_ops 237
 dm_beats 4400
 dm_weighted 1880
-end_cycle 154200
+end_cycle 154220
 estimated 4
 skipped 0
 errors 0
+erased 190
 closest_decision_cycles 878
+note ERASED read 120 times from cycle 29218, across 44 erasing transfers
+note ERASED read 100 times from cycle 69148, across 50 erasing transfers
diff -ruN a/tests/cases/config/axi.hex b/tests/cases/config/axi.hex
--- a/tests/cases/config/axi.hex
+++ b/tests/cases/config/axi.hex
@@ -31,5 +31,6 @@
 0002ab5c202800000001ffffffff
 0002ab70202c00006412ffffffff
 0002ab8420140000000000000001
-0002abfc00000000000000000000
+0002ab98203000000039ffffffff
+0002ac1000000000000000000000
 ffffffffffffffffffffffffffff
diff -ruN a/tests/cases/config/case.txt b/tests/cases/config/case.txt
--- a/tests/cases/config/case.txt
+++ b/tests/cases/config/case.txt
@@ -5,13 +5,14 @@
 est_cycles 25618
 fft_beats 13928
 eq_beats 3470
-axi_ops 34
+axi_ops 35
 dm_beats 3470
 dm_weighted 1798
-end_cycle 175100
+end_cycle 175120
 estimated 4
 skipped 2
 errors 1
+erased 57
 closest_decision_cycles 500
 note symbol 11 of subframe 0 starts 6000 cycles after symbol 7 and is skipped
 note symbol 4 of subframe 1 cuts carrier 1 of symbol 0 after 600 tones and is estimated in its place
diff -ruN a/tests/cases/lag/axi.hex b/tests/cases/lag/axi.hex
--- a/tests/cases/lag/axi.hex
+++ b/tests/cases/lag/axi.hex
@@ -12,5 +12,6 @@
 00033860202800000000ffffffff
 00033874202c00006412ffffffff
 0003388820140000000000000001
-0003390000000000000000000000
+0003389c203000000072ffffffff
+0003391400000000000000000000
 ffffffffffffffffffffffffffff
diff -ruN a/tests/cases/lag/case.txt b/tests/cases/lag/case.txt
--- a/tests/cases/lag/case.txt
+++ b/tests/cases/lag/case.txt
@@ -5,12 +5,13 @@
 est_cycles 25618
 fft_beats 12384
 eq_beats 3466
-axi_ops 15
+axi_ops 16
 dm_beats 3460
 dm_weighted 1581
-end_cycle 211200
+end_cycle 211220
 estimated 3
 skipped 2
 errors 0
+erased 114
 closest_decision_cycles 878
 note symbols 7 and 14 are skipped, because the estimation before each waits for the equalizer
diff -ruN a/tests/cases/resets/axi.hex b/tests/cases/resets/axi.hex
--- a/tests/cases/resets/axi.hex
+++ b/tests/cases/resets/axi.hex
@@ -7,9 +7,41 @@
 0000005a11440001000200000000
 0000006a11509aa6a29e00000000
 0000007a11540000002000000000
+000071dc70300000000000000000
+000071dc70300000000000000000
+000071dc70300000000000000000
+000071dc70300000000000000000
+000071dc70300000000000000000
+000071dc70300000000000000000
+000071dc70300000000000000000
+000071dc70300000000000000000
+000071dc70300000000000000000
+000071dc70300000000000000000
+0000727240000000000800000000
+0000727270300000000000000000
+0000727270300000000000000000
+0000727270300000000000000000
+0000727270300000000000000000
+0000727270300000000000000000
+0000727270300000000000000000
+0000727270300000000000000000
+0000727270300000000000000000
+0000727270300000000000000000
+0000727270300000000000000000
+000073d011000001000600000000
+000073e011040001006500000000
+000073f0111098a4a09c00000000
+0000740011140000001800000000
+0000741011400001003d00000000
+0000742011440001000200000000
+0000743011509aa6a29e00000000
+0000744011540000002000000000
+0000a21c70300000000000000000
 0000a28030000000001400000000
+0000a28070300000000000000000
 0000a3ac202000000000ffffffff
 0001154e30000000001400000000
+0001154e70300000000000000000
 000116de202400000000ffffffff
 0001770040000000000800000000
 00017700210000000000000101ff
@@ -34,10 +66,51 @@
 0001784811440001000200000000
 0001785811509aa6a29e00000000
 0001786811540000002000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
+0001836070300000000000000000
 00025990202000000002ffffffff
 000259a4202400000000ffffffff
 000259b8202800000000ffffffff
 000259cc202c00006412ffffffff
 000259e020140000000000000001
-00025a5800000000000000000000
+000259f420300000001effffffff
+00025a6c00000000000000000000
 ffffffffffffffffffffffffffff
diff -ruN a/tests/cases/resets/case.txt b/tests/cases/resets/case.txt
--- a/tests/cases/resets/case.txt
+++ b/tests/cases/resets/case.txt
@@ -5,12 +5,16 @@
 est_cycles 25618
 fft_beats 9920
 eq_beats 2901
-axi_ops 42
+axi_ops 115
 dm_beats 2900
 dm_weighted 1078
-end_cycle 154200
+end_cycle 154220
 estimated 2
 skipped 0
 errors 0
+erased 30
 closest_decision_cycles 300
 note resets at cycles 40600 (20 cycles), 70990 (20 cycles); AXI reset at 96000 (8 AXI cycles)
+note ERASED read 10 times from cycle 29148, across 6 erasing transfers
+note ERASED read 10 times from cycle 29298, across 11 erasing transfers
+note ERASED read 40 times from cycle 99168, across 17 erasing transfers
diff -ruN a/tests/cases/sweep/axi.hex b/tests/cases/sweep/axi.hex
--- a/tests/cases/sweep/axi.hex
+++ b/tests/cases/sweep/axi.hex
@@ -12,5 +12,6 @@
 00019668202800000000ffffffff
 0001967c202c00006412ffffffff
 0001969020140000000000000001
-0001970800000000000000000000
+000196a4203000000000ffffffff
+0001971c00000000000000000000
 ffffffffffffffffffffffffffff
diff -ruN a/tests/cases/sweep/case.txt b/tests/cases/sweep/case.txt
--- a/tests/cases/sweep/case.txt
+++ b/tests/cases/sweep/case.txt
@@ -5,13 +5,14 @@
 est_cycles 25618
 fft_beats 7200
 eq_beats 2401
-axi_ops 15
+axi_ops 16
 dm_beats 2400
 dm_weighted 1811
-end_cycle 104200
+end_cycle 104220
 estimated 3
 skipped 0
 errors 0
+erased 0
 closest_decision_cycles 874
 note bin of combination n in symbol s: window start - 1 + (5n + 7s') mod 18, s' = 0, 1, 2
 note known PCI 101 on carrier 1 neighbor 0, symbol 7 of subframe 0 (ns 1, l 0)
diff -ruN a/tests/cases/workload/axi.hex b/tests/cases/workload/axi.hex
--- a/tests/cases/workload/axi.hex
+++ b/tests/cases/workload/axi.hex
@@ -7,11 +7,132 @@
 0000005a114c0000fdff00000000
 0000006a11509a9ea2a600000000
 0000007a11540000001400000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
+0000773670300000000000000000
 00047c70602c0000000000000000
 00047c84202000000008ffffffff
 00047c98202400000000ffffffff
 00047cac202800000000ffffffff
 00047cc0202c00006412ffffffff
 00047cd420140000000000000001
-00047d4c00000000000000000000
+00047ce8203000000544ffffffff
+00047d6000000000000000000000
 ffffffffffffffffffffffffffff
diff -ruN a/tests/cases/workload/case.txt b/tests/cases/workload/case.txt
--- a/tests/cases/workload/case.txt
+++ b/tests/cases/workload/case.txt
@@ -5,11 +5,13 @@
 est_cycles 25618
 fft_beats 67200
 eq_beats 23552
-axi_ops 16
+axi_ops 137
 dm_beats 23552
 dm_weighted 9586
-end_cycle 294220
+end_cycle 294240
 estimated 8
 skipped 0
 errors 0
+erased 1348
 closest_decision_cycles 878
+note ERASED read 120 times from cycle 30518, across 132 erasing transfers
