include = "signoff/mvi.limits.toml"
name = "mvi_power"
# Release 1.2: power and area recovery on the routed 1.1 database. The logic
# does not change, so the design and the synthesized netlist are 1.1's (the
# copy of the sources with the patches of eco/ applied, make eco-sources).
design = "eco/design.json"
# CI runs the bench, its mutants and the flow side by side on one machine.
patience = 3

[files]
synth = "build/eco/synth.v"
def = "build/power/final.def"
gds = "build/power/final.gds"

# RECOVERY
# eco-1's layout as make rebuilds it is the start. Hold cells come out and
# logic cells change Vt in place; the ports, logic, pins, outline, clock tree,
# supply straps and every other cell's place stay as they were.
[frozen]
start = "build/eco/final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
reason = "the hold cells whose endpoints keep their hold margin without them, which the recovery removes"
# The list is the recovery's own selection, build/power/hold_removed.txt
# (flow/recovery_select.py); make power-checks fails if the two differ.
except = [
  "hold19086", "hold19088", "hold19090", "hold19092", "hold19093", "hold19094", "hold19096", "hold19098", "hold19099",
  "hold19100", "hold19101", "hold19102", "hold19104", "hold19105", "hold19106", "hold19107", "hold19108", "hold19109",
  "hold19110", "hold19112", "hold19113", "hold19114", "hold19116", "hold19118", "hold19120", "hold19121", "hold19122",
  "hold19124", "hold19126", "hold19128", "hold19130", "hold19131", "hold19132", "hold19133", "hold19134", "hold19135",
  "hold19136", "hold19138", "hold19140", "hold19142", "hold19144", "hold19146", "hold19148", "hold19150", "hold19152",
  "hold19153", "hold19154", "hold19156", "hold19157", "hold19158", "hold19160", "hold19162", "hold19164", "hold19166",
  "hold19168", "hold19170", "hold19171", "hold19172", "hold19173", "hold19174", "hold19175", "hold19176", "hold19177",
  "hold19178", "hold19179", "hold19180", "hold19182", "hold19184", "hold19185", "hold19186", "hold19187", "hold19188",
  "hold19189", "hold19190", "hold19192", "hold19194", "hold19196", "hold19198", "hold19200", "hold19202", "hold19204",
  "hold19205", "hold19206", "hold19207", "hold19208", "hold19210", "hold19211", "hold19212", "hold19214", "hold19216",
  "hold19217", "hold19218", "hold19219", "hold19220", "hold19221", "hold19222", "hold19224", "hold19226", "hold19228",
  "hold19230", "hold19231", "hold19232", "hold19233", "hold19234", "hold19236", "hold19237", "hold19238", "hold19240",
  "hold19242", "hold19243", "hold19244", "hold19246", "hold19248", "hold19250", "hold19252", "hold19254", "hold19256",
  "hold19257", "hold19258", "hold19260", "hold19261", "hold19262", "hold19264", "hold19266", "hold19267", "hold19268",
  "hold19270", "hold19271", "hold19272", "hold19274", "hold19276", "hold19278", "hold19280", "hold19282", "hold19283",
  "hold19284", "hold19285", "hold19286", "hold19287", "hold19288", "hold19290", "hold19291", "hold19292", "hold19293",
  "hold19294", "hold19295", "hold19296", "hold19297", "hold19298", "hold19299", "hold19300", "hold19301", "hold19302",
  "hold19303", "hold19304", "hold19305", "hold19306", "hold19308", "hold19309", "hold19310", "hold19312", "hold19314",
  "hold19316", "hold19317", "hold19318", "hold19320", "hold19322", "hold19324", "hold19325", "hold19326", "hold19327",
  "hold19328", "hold19329", "hold19330", "hold19331", "hold19332", "hold19334", "hold19336", "hold19337", "hold19338",
  "hold19339", "hold19340", "hold19341", "hold19342", "hold19343", "hold19344", "hold19346", "hold19348", "hold19350",
  "hold19351", "hold19352", "hold19354", "hold19355", "hold19356", "hold19357", "hold19358", "hold19359", "hold19360",
  "hold19361", "hold19362", "hold19363", "hold19364", "hold19366", "hold19367", "hold19368", "hold19370", "hold19371",
  "hold19372", "hold19373", "hold19374", "hold19375", "hold19376", "hold19378", "hold19379", "hold19380", "hold19381",
  "hold19382", "hold19383", "hold19384", "hold19385", "hold19386", "hold19388", "hold19389", "hold19390", "hold19392",
  "hold19393", "hold19394", "hold19396", "hold19397", "hold19398", "hold19399", "hold19400", "hold19401", "hold19402",
  "hold19403", "hold19404", "hold19405", "hold19406", "hold19407", "hold19408", "hold19409", "hold19410", "hold19412",
  "hold19413", "hold19414", "hold19415", "hold19416", "hold19417", "hold19418", "hold19419", "hold19420", "hold19421",
  "hold19422", "hold19423", "hold19424", "hold19426", "hold19427", "hold19428", "hold19429", "hold19430", "hold19431",
  "hold19432", "hold19433", "hold19434", "hold19436", "hold19437", "hold19438", "hold19439", "hold19440", "hold19442",
  "hold19443", "hold19444", "hold19445", "hold19446", "hold19447", "hold19448", "hold19450", "hold19451", "hold19452",
  "hold19453", "hold19454", "hold19456", "hold19458", "hold19459", "hold19460", "hold19462", "hold19463", "hold19464",
  "hold19465", "hold19466", "hold19467", "hold19468", "hold19469", "hold19470", "hold19471", "hold19472", "hold19473",
  "hold19474", "hold19475", "hold19476", "hold19477", "hold19478", "hold19479", "hold19480", "hold19481", "hold19482",
  "hold19483", "hold19484", "hold19485", "hold19486", "hold19487", "hold19488", "hold19489", "hold19490", "hold19492",
  "hold19493", "hold19494", "hold19495", "hold19498", "hold19499", "hold19500", "hold19501", "hold19502", "hold19504",
  "hold19505", "hold19506", "hold19508", "hold19510", "hold19512", "hold19513", "hold19516", "hold19518", "hold19519",
  "hold19520", "hold19526", "hold19528", "hold19530", "hold19531", "hold19532", "hold19539", "hold19540", "hold19541",
  "hold19543", "hold19544", "hold19546", "hold19550", "hold19552", "hold19565", "hold19567", "hold19569", "hold19570",
  "hold19572", "hold19573", "hold19577", "hold19583", "hold19587", "hold19608", "hold19636", "hold19644", "hold19652",
  "hold19655", "hold19670", "hold19672", "hold19675", "hold19676", "hold19677", "hold19679", "hold19681", "hold19683",
  "hold19685", "hold19686", "hold19687", "hold19689", "hold19691", "hold19694", "hold19697", "hold19698", "hold19699",
  "hold19701", "hold19710", "hold19712", "hold19713", "hold19715", "hold19716", "hold19717", "hold19718", "hold19723",
  "hold19725", "hold19727", "hold19729", "hold19731", "hold19732", "hold19733", "hold19735", "hold19737", "hold19739",
  "hold19741", "hold19743", "hold19745", "hold19747", "hold19749", "hold19751", "hold19753", "hold19755", "hold19757",
  "hold19759", "hold19761", "hold19763", "hold19765", "hold19767", "hold19769", "hold19771", "hold19772", "hold19773",
  "hold19779", "hold19784", "hold19785", "hold19790", "hold19795", "hold19797", "hold19798", "hold19802", "hold19824",
  "hold19825", "hold19829", "hold19833", "hold19834", "hold19838", "hold19843", "hold19846", "hold19857", "hold19858",
  "hold19860", "hold19862", "hold19863", "hold19864", "hold19866", "hold19867", "hold19870", "hold19875", "hold19876",
  "hold19883", "hold19889", "hold19892", "hold19894", "hold19900", "hold19907", "hold19913", "hold19915", "hold19916",
  "hold19918", "hold19922", "hold19923", "hold19924", "hold19930", "hold19935", "hold19939", "hold19940", "hold19946",
  "hold19951", "hold19955", "hold19958", "hold19965", "hold19966", "hold19971", "hold19979", "hold19981", "hold19982",
  "hold19984", "hold19985", "hold19987", "hold19989", "hold19992", "hold19993", "hold19994", "hold19999", "hold20000",
  "hold20001", "hold20002", "hold20008", "hold20009", "hold20011", "hold20013", "hold20019", "hold20020", "hold20023",
  "hold20024", "hold20031", "hold20032", "hold20033", "hold20035", "hold20038", "hold20041", "hold20047", "hold20049",
  "hold20052", "hold20053", "hold20059", "hold20060", "hold20061", "hold20062", "hold20067", "hold20068", "hold20069",
  "hold20070", "hold20072", "hold20079", "hold20085", "hold20086", "hold20091", "hold20092", "hold20097", "hold20102",
  "hold20103", "hold20110", "hold20112", "hold20114", "hold20117", "hold20119", "hold20121", "hold20122", "hold20125",
  "hold20126", "hold20127", "hold20128", "hold20130", "hold20131", "hold20132", "hold20133", "hold20134", "hold20138",
  "hold20139", "hold20140", "hold20142", "hold20144", "hold20145", "hold20146", "hold20147", "hold20149", "hold20151",
  "hold20153", "hold20154", "hold20155", "hold20157", "hold20158", "hold20161", "hold20162", "hold20163", "hold20165",
  "hold20174", "hold20177", "hold20185", "hold20186", "hold20189", "hold20191", "hold20192", "hold20193", "hold20196",
  "hold20197", "hold20198", "hold20199", "hold20201", "hold20202", "hold20203", "hold20205", "hold20209", "hold20211",
  "hold20212", "hold20213", "hold20216", "hold20218", "hold20220", "hold20221", "hold20223", "hold20224", "hold20226",
  "hold20228", "hold20232", "hold20233", "hold20235", "hold20237", "hold20239", "hold20240", "hold20241", "hold20242",
  "hold20243", "hold20244", "hold20245", "hold20246", "hold20247", "hold20248", "hold20249", "hold20250", "hold20251",
  "hold20253", "hold20254", "hold20255", "hold20256", "hold20257", "hold20258", "hold20259", "hold20260", "hold20261",
  "hold20262", "hold20263", "hold20264", "hold20265", "hold20266", "hold20268", "hold20270", "hold20272", "hold20274",
  "hold20276", "hold20278", "hold20280", "hold20282", "hold20284", "hold20300", "hold20309", "hold20310", "hold20311",
  "hold20313", "hold20314", "hold20315", "hold20316", "hold20317", "hold20318", "hold20319", "hold20321", "hold20326",
  "hold20327", "hold20329", "hold20330", "hold20332", "hold20333", "hold20335", "hold20336", "hold20338", "hold20339",
  "hold20341", "hold20342", "hold20344", "hold20345", "hold20347", "hold20348", "hold20350", "hold20351", "hold20353",
  "hold20354", "hold20357", "hold20359", "hold20360", "hold20362", "hold20363", "hold20365", "hold20369", "hold20371",
  "hold20372", "hold20374", "hold20377", "hold20378", "hold20380", "hold20381", "hold20383", "hold20384", "hold20386",
  "hold20387", "hold20390", "hold20391", "hold20392", "hold20393", "hold20394", "hold20396", "hold20397", "hold20398",
  "hold20399", "hold20402", "hold20403", "hold20404", "hold20405", "hold20408", "hold20414", "hold20416", "hold20430",
  "hold20445", "hold20448", "hold20450", "hold20452", "hold20454", "hold20455", "hold20458", "hold20463", "hold20467",
  "hold20471", "hold20473", "hold20475", "hold20477", "hold20480", "hold20481", "hold20484", "hold20485", "hold20488",
  "hold20490", "hold20491", "hold20492", "hold20493", "hold20496", "hold20498", "hold20500", "hold20501", "hold20504",
  "hold20505", "hold20506", "hold20508", "hold20510", "hold20512", "hold20514", "hold20516", "hold20518", "hold20520",
  "hold20522", "hold20536", "hold20540", "hold20541", "hold20544", "hold20551", "hold20552", "hold20553", "hold20576",
  "hold20580", "hold20581", "hold20585", "hold20588", "hold20589", "hold20590", "hold20591", "hold20597", "hold20603",
  "hold20606", "hold20608", "hold20615", "hold20617", "hold20626", "hold20637", "hold20639", "hold20655", "hold20657",
  "hold20662", "hold20663", "hold20666", "hold20667", "hold20668", "hold20670", "hold20671", "hold20672", "hold20673",
  "hold20676", "hold20677", "hold20679", "hold20680", "hold20682", "hold20683", "hold20687", "hold20689", "hold20690",
  "hold20691", "hold20693", "hold20695", "hold20696", "hold20697", "hold20698", "hold20699", "hold20701", "hold20702",
  "hold20703", "hold20704", "hold20705", "hold20706", "hold20707", "hold20709", "hold20713", "hold20715", "hold20717",
  "hold20718", "hold20720", "hold20722", "hold20723", "hold20724", "hold20725", "hold20728", "hold20730", "hold20731",
  "hold20732", "hold20733", "hold20734", "hold20735", "hold20736", "hold20737", "hold20739", "hold20740", "hold20742",
  "hold20743", "hold20744", "hold20746", "hold20747", "hold20748", "hold20749", "hold20750", "hold20751", "hold20752",
  "hold20753", "hold20754", "hold20755", "hold20760", "hold20762", "hold20763", "hold20764", "hold20769", "hold20778",
  "hold20787", "hold20795", "hold20797", "hold20800", "hold20806", "hold20815", "hold20817", "hold20825", "hold20828",
  "hold20832", "hold20834", "hold20835", "hold20836", "hold20837", "hold20838", "hold20839", "hold20841", "hold20842",
  "hold20843", "hold20844", "hold20846", "hold20848", "hold20849", "hold20850", "hold20851", "hold20852", "hold20855",
  "hold20856", "hold20857", "hold20858", "hold20859", "hold20860", "hold20861", "hold20862", "hold20863", "hold20865",
  "hold20868", "hold20871", "hold20872", "hold20873", "hold20874", "hold20876", "hold20878", "hold20882", "hold20886",
  "hold20890", "hold20891", "hold20894", "hold20895", "hold20896", "hold20897", "hold20898", "hold20899", "hold20900",
  "hold20901", "hold20906", "hold20908", "hold20909", "hold20910", "hold20911", "hold20912", "hold20913", "hold20914",
  "hold20917", "hold20919", "hold20920", "hold20921", "hold20922", "hold20923", "hold20924", "hold20925", "hold20926",
  "hold20927", "hold20928", "hold20930", "hold20931", "hold20932", "hold20933", "hold20934", "hold20935", "hold20936",
  "hold20937", "hold20938", "hold20939", "hold20940", "hold20941", "hold20942", "hold20943", "hold20944", "hold20946",
  "hold20948", "hold20949", "hold20952", "hold20953", "hold20954", "hold20955", "hold20957", "hold20958", "hold20959",
  "hold20960", "hold20961", "hold20962", "hold20963", "hold20964", "hold20965", "hold20966", "hold20967", "hold20968",
  "hold20969", "hold20970", "hold20971", "hold20972", "hold20973", "hold20974", "hold20975", "hold20976", "hold20977",
  "hold20978", "hold20979", "hold20980", "hold20981", "hold20982", "hold20983", "hold20984", "hold20985", "hold20986",
  "hold20987", "hold20988", "hold20989", "hold20990", "hold20991", "hold20992", "hold20993", "hold20994", "hold20995",
  "hold20996", "hold20997", "hold20998", "hold20999", "hold21000", "hold21001", "hold21002", "hold21003", "hold21004",
  "hold21005", "hold21006", "hold21007", "hold21008", "hold21009", "hold21010", "hold21011", "hold21012", "hold21013",
  "hold21014", "hold21015", "hold21016", "hold21019", "hold21023", "hold21024", "hold21025", "hold21031", "hold21032",
  "hold21033", "hold21034", "hold21035", "hold21036", "hold21037", "hold21038", "hold21039", "hold21040", "hold21041",
  "hold21043", "hold21044", "hold21048", "hold21049", "hold21050", "hold21051", "hold21055", "hold21056", "hold21057",
  "hold21058", "hold21060", "hold21063", "hold21065", "hold21066", "hold21068", "hold21069", "hold21070", "hold21071",
  "hold21072", "hold21074", "hold21075", "hold21076", "hold21077", "hold21078", "hold21079", "hold21080", "hold21081",
  "hold21082", "hold21083", "hold21084", "hold21085", "hold21086", "hold21087", "hold21088", "hold21089", "hold21094",
  "hold21095", "hold21097", "hold21098", "hold21100", "hold21101", "hold21102", "hold21103", "hold21104", "hold21105",
  "hold21106", "hold21107", "hold21108", "hold21110", "hold21114", "hold21115", "hold21116", "hold21117", "hold21118",
  "hold21119", "hold21120", "hold21121", "hold21123", "hold21124", "hold21125", "hold21127", "hold21128", "hold21129",
  "hold21130", "hold21131", "hold21132", "hold21133", "hold21134", "hold21136", "hold21137", "hold21139", "hold21140",
  "hold21141", "hold21142", "hold21143", "hold21144", "hold21145", "hold21146", "hold21147", "hold21148", "hold21149",
  "hold21150", "hold21152", "hold21154", "hold21155", "hold21157", "hold21159", "hold21160", "hold21161", "hold21164",
  "hold21166", "hold21167", "hold21169", "hold21170", "hold21171", "hold21173", "hold21174", "hold21175", "hold21176",
  "hold21177", "hold21179", "hold21183", "hold21184", "hold21185", "hold21186", "hold21188", "hold21189", "hold21192",
  "hold21193", "hold21194", "hold21199", "hold21201", "hold21203", "hold21205", "hold21206", "hold21207", "hold21208",
  "hold21210", "hold21213", "hold21214", "hold21216", "hold21217", "hold21218", "hold21219", "hold21220", "hold21221",
  "hold21224", "hold21225", "hold21227", "hold21230", "hold21231", "hold21232", "hold21233", "hold21234", "hold21235",
  "hold21236", "hold21237", "hold21238", "hold21240", "hold21241", "hold21242", "hold21243", "hold21245", "hold21246",
  "hold21247", "hold21249", "hold21250", "hold21252", "hold21253", "hold21255", "hold21256", "hold21257", "hold21259",
  "hold21260", "hold21261", "hold21263", "hold21266", "hold21268", "hold21269", "hold21270", "hold21271", "hold21272",
  "hold21274", "hold21276", "hold21278", "hold21279", "hold21280", "hold21281", "hold21282", "hold21283", "hold21284",
  "hold21285", "hold21287", "hold21289", "hold21290", "hold21291", "hold21292", "hold21293", "hold21294", "hold21295",
  "hold21297", "hold21298", "hold21299", "hold21300", "hold21301", "hold21302", "hold21303", "hold21304", "hold21305",
  "hold21306", "hold21307", "hold21308", "hold21309", "hold21310", "hold21311", "hold21312", "hold21313", "hold21314",
  "hold21315", "hold21316", "hold21317", "hold21318", "hold21319", "hold21320", "hold21321", "hold21322", "hold21323",
  "hold21324", "hold21326", "hold21327", "hold21328", "hold21329", "hold21330", "hold21331", "hold21332", "hold21333",
  "hold21334", "hold21335", "hold21336", "hold21337", "hold21338", "hold21339", "hold21340", "hold21341", "hold21342",
  "hold21343", "hold21344", "hold21345", "hold21346", "hold21347", "hold21348", "hold21349", "hold21350", "hold21351",
  "hold21352", "hold21353", "hold21354", "hold21355", "hold21356", "hold21357", "hold21358", "hold21359", "hold21360",
  "hold21361", "hold21362", "hold21363", "hold21364", "hold21365", "hold21366", "hold21367", "hold21368", "hold21369",
  "hold21370", "hold21371", "hold21372", "hold21373", "hold21374", "hold21375", "hold21376", "hold21377", "hold21378",
  "hold21379", "hold21380", "hold21381", "hold21382", "hold21383", "hold21384", "hold21385", "hold21386", "hold21387",
  "hold21388", "hold21389", "hold21390", "hold21391", "hold21392", "hold21393", "hold21394", "hold21395", "hold21396",
  "hold21397", "hold21398", "hold21399", "hold21400", "hold21401", "hold21402", "hold21403", "hold21404", "hold21405",
  "hold21406", "hold21407", "hold21408", "hold21409", "hold21410", "hold21411", "hold21412", "hold21413", "hold21414",
  "hold21415", "hold21416", "hold21417", "hold21418", "hold21419", "hold21420", "hold21421", "hold21422", "hold21423",
  "hold21424", "hold21425", "hold21426", "hold21427", "hold21428", "hold21429", "hold21430", "hold21431", "hold21432",
  "hold21433", "hold21434", "hold21435", "hold21436", "hold21437", "hold21438", "hold21439", "hold21440", "hold21441",
  "hold21442", "hold21443", "hold21444", "hold21445", "hold21447", "hold21448", "hold21449", "hold21450", "hold21451",
  "hold21452", "hold21453", "hold21454", "hold21455", "hold21456", "hold21457", "hold21458", "hold21459", "hold21460",
  "hold21461", "hold21462", "hold21463", "hold21464", "hold21465", "hold21466", "hold21467", "hold21468", "hold21469",
  "hold21470", "hold21471", "hold21472", "hold21473", "hold21474", "hold21475", "hold21476", "hold21477", "hold21478",
  "hold21480", "hold21481", "hold21482", "hold21483", "hold21484", "hold21485", "hold21486", "hold21487", "hold21488",
  "hold21489", "hold21490", "hold21491", "hold21492", "hold21493", "hold21494", "hold21495", "hold21496", "hold21497",
  "hold21498", "hold21499", "hold21501", "hold21503", "hold21504", "hold21505", "hold21506", "hold21507", "hold21508",
  "hold21509", "hold21510", "hold21511", "hold21512", "hold21513", "hold21514", "hold21515", "hold21516", "hold21517",
  "hold21518", "hold21519", "hold21520", "hold21521", "hold21522", "hold21523", "hold21524", "hold21526", "hold21527",
  "hold21528", "hold21529", "hold21530", "hold21531", "hold21532", "hold21533", "hold21535", "hold21536", "hold21537",
  "hold21538", "hold21539", "hold21541", "hold21542", "hold21543", "hold21544", "hold21545", "hold21546", "hold21547",
  "hold21548", "hold21549", "hold21550", "hold21551", "hold21552", "hold21553", "hold21554", "hold21555", "hold21556",
  "hold21557", "hold21558", "hold21559", "hold21560", "hold21561", "hold21562", "hold21563", "hold21564", "hold21565",
  "hold21566", "hold21567", "hold21568", "hold21569", "hold21570", "hold21571", "hold21572", "hold21573", "hold21574",
  "hold21575", "hold21576", "hold21577", "hold21578", "hold21579", "hold21580", "hold21581", "hold21582", "hold21583",
  "hold21584", "hold21585", "hold21586", "hold21587", "hold21588", "hold21589", "hold21590", "hold21591", "hold21592",
  "hold21593", "hold21594", "hold21595", "hold21596", "hold21597", "hold21598", "hold21599", "hold21600", "hold21601",
  "hold21602", "hold21603", "hold21604", "hold21605", "hold21606", "hold21607", "hold21608", "hold21609", "hold21610",
  "hold21611", "hold21612", "hold21613", "hold21614", "hold21615", "hold21616", "hold21617", "hold21618", "hold21619",
  "hold21620", "hold21621", "hold21622", "hold21623", "hold21624", "hold21625", "hold21626", "hold21627", "hold21628",
  "hold21629", "hold21630", "hold21631", "hold21632", "hold21633", "hold21634", "hold21635", "hold21636", "hold21637",
  "hold21638", "hold21639", "hold21640", "hold21641", "hold21642", "hold21643", "hold21644", "hold21645", "hold21646",
  "hold21647", "hold21648", "hold21649", "hold21650", "hold21651", "hold21652", "hold21653", "hold21654", "hold21655",
  "hold21656", "hold21657", "hold21658", "hold21659", "hold21660", "hold21661", "hold21662", "hold21663", "hold21664",
  "hold21665", "hold21666", "hold21667", "hold21668", "hold21669", "hold21670", "hold21671", "hold21672", "hold21673",
  "hold21674", "hold21675", "hold21676", "hold21677", "hold21678", "hold21679", "hold21680", "hold21681", "hold21682",
  "hold21683", "hold21684", "hold21685", "hold21686", "hold21687", "hold21688", "hold21689", "hold21690", "hold21691",
  "hold21692", "hold21693", "hold21694", "hold21695", "hold21696", "hold21697", "hold21698", "hold21699", "hold21700",
  "hold21701", "hold21702", "hold21703", "hold21704", "hold21705", "hold21706", "hold21707", "hold21708", "hold21709",
  "hold21710", "hold21712", "hold21713", "hold21714", "hold21715", "hold21716", "hold21717", "hold21718", "hold21719",
  "hold21720", "hold21721", "hold21722", "hold21723", "hold21724", "hold21725", "hold21726", "hold21727", "hold21728",
  "hold21729", "hold21730", "hold21731", "hold21732", "hold21733", "hold21734", "hold21735", "hold21736", "hold21737",
  "hold21738", "hold21739", "hold21740", "hold21741", "hold21742", "hold21743", "hold21744", "hold21745", "hold21746",
  "hold21747", "hold21748", "hold21749", "hold21750", "hold21751", "hold21752", "hold21753", "hold21754", "hold21755",
  "hold21756", "hold21757", "hold21758", "hold21759", "hold21760", "hold21761", "hold21762", "hold21763", "hold21764",
  "hold21765", "hold21766", "hold21767", "hold21768", "hold21770", "hold21771", "hold21772", "hold21773", "hold21774",
  "hold21775", "hold21776", "hold21777", "hold21778", "hold21779", "hold21780", "hold21781", "hold21782", "hold21783",
  "hold21784", "hold21785", "hold21786", "hold21787", "hold21788",
]

# RELEASE 1.2 TARGETS
# From the analysis in the run record "Power and area recovery, release 1.2",
# each at least as tight as the release's floor.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Estimate: 1652 hold cells chosen.
[[goal]]
figure = "cells_removed"
max = 1700

# Estimate: 7,629 Vt swaps.
[[goal]]
figure = "cells_resized"
max = 7700

# Bound: two nets for each removed cell, its deleted output net and the input
# net that takes over its loads (fewer where removed cells stood in a chain
# and share the merged net); the router reroutes nothing else. A first goal of
# 2,200, from one net a cell, was missed by the trial sign-off of run power-1
# (2,912) and corrected to this bound (run record "Power and area recovery,
# release 1.2").
[[goal]]
figure = "nets_rerouted"
max = 3304

# Setup at SS in func mode at least +45 ps (floor +40); shift mode positive.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.045

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.001

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 0.001

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 0.001

# Hold at FF and SS in both modes no thinner than eco-1's +3.588 and +19.566
# ps, to 0.1 ps (floor +3 ps).
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0035

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0035

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0195

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.0195

# The clock tree as eco-1's, within 1 ps: mean register arrival of each clock
# at SS and FF, and skew (eco-1: core_clk 316.6 and 210.7 ps, cfg_clk 75.2 and
# 45.2 ps, skew 34.0 ps). make power-check-clock compares the SRAM offsets.
[[goal]]
figure = "clock_arrival_core_clk_func_SS_ns"
min = 0.3156
max = 0.3176

[[goal]]
figure = "clock_arrival_core_clk_func_FF_ns"
min = 0.2097
max = 0.2117

[[goal]]
figure = "clock_arrival_cfg_clk_func_SS_ns"
min = 0.0742
max = 0.0762

[[goal]]
figure = "clock_arrival_cfg_clk_func_FF_ns"
min = 0.0442
max = 0.0462

[[goal]]
figure = "clock_skew_ns"
min = 0.0330
max = 0.0350

# Power at SS over the workload. The macros' leakage, 3.0936 mW, is that of
# their Liberty views at SS in eco-1's sign-off power table, and does not
# change with the standard cells. eco-1: standard-cell leakage 0.989 mW,
# standard-cell power 31.50 mW, power 206.05 mW. Estimate: leakage 0.50 mW.
[[goal]]
figure = "std_cell_leakage_mw"
value = "leakage_power_mw - 3.0936"
max = 0.60

[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 31.40

[[goal]]
figure = "power_mw"
max = 205.90

# eco-1: 17,763.4 um2; the removed hold cells hold 129.9 um2.
[[goal]]
figure = "cell_area_um2"
max = 17650

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# PORTS
# Chain 16 shifts on cfg_clk and takes the register port's budget; chains 0 to
# 15 shift on core_clk.
[[timing.port]]
name = "scan_in[16]"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out[16]"
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "est_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ren_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "pnl_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# POWER
# Feed points every 40 um along each M9 strap, where the SoC feeds the block.
# Written by make power-sources from the placed grid.
[power]
sources.VDD = [
  ["M9", 17.960, 22.151], ["M9", 17.960, 62.151], ["M9", 17.960, 102.151], ["M9", 17.960, 142.151], ["M9", 17.960, 182.151],
  ["M9", 39.560, 22.151], ["M9", 39.560, 62.151], ["M9", 39.560, 102.151], ["M9", 39.560, 142.151], ["M9", 39.560, 182.151],
  ["M9", 61.160, 22.151], ["M9", 61.160, 62.151], ["M9", 61.160, 102.151], ["M9", 61.160, 142.151], ["M9", 61.160, 182.151],
  ["M9", 82.760, 22.151], ["M9", 82.760, 62.151], ["M9", 82.760, 102.151], ["M9", 82.760, 142.151], ["M9", 82.760, 182.151],
  ["M9", 104.360, 22.151], ["M9", 104.360, 62.151], ["M9", 104.360, 102.151], ["M9", 104.360, 142.151], ["M9", 104.360, 182.151],
  ["M9", 125.960, 22.151], ["M9", 125.960, 62.151], ["M9", 125.960, 102.151], ["M9", 125.960, 142.151], ["M9", 125.960, 182.151],
  ["M9", 147.560, 22.151], ["M9", 147.560, 62.151], ["M9", 147.560, 102.151], ["M9", 147.560, 142.151], ["M9", 147.560, 182.151],
  ["M9", 169.160, 22.151], ["M9", 169.160, 62.151], ["M9", 169.160, 102.151], ["M9", 169.160, 142.151], ["M9", 169.160, 182.151],
  ["M9", 190.760, 22.151], ["M9", 190.760, 62.151], ["M9", 190.760, 102.151], ["M9", 190.760, 142.151], ["M9", 190.760, 182.151],
  ["M9", 212.360, 22.151], ["M9", 212.360, 62.151], ["M9", 212.360, 102.151], ["M9", 212.360, 142.151], ["M9", 212.360, 182.151],
  ["M9", 233.960, 22.151], ["M9", 233.960, 62.151], ["M9", 233.960, 102.151], ["M9", 233.960, 142.151], ["M9", 233.960, 182.151],
  ["M9", 255.560, 22.151], ["M9", 255.560, 62.151], ["M9", 255.560, 102.151], ["M9", 255.560, 142.151], ["M9", 255.560, 182.151],
  ["M9", 277.160, 22.151], ["M9", 277.160, 62.151], ["M9", 277.160, 102.151], ["M9", 277.160, 142.151], ["M9", 277.160, 182.151],
  ["M9", 298.760, 22.151], ["M9", 298.760, 62.151], ["M9", 298.760, 102.151], ["M9", 298.760, 142.151], ["M9", 298.760, 182.151],
  ["M9", 320.360, 22.151], ["M9", 320.360, 62.151], ["M9", 320.360, 102.151], ["M9", 320.360, 142.151], ["M9", 320.360, 182.151],
  ["M9", 341.960, 22.151], ["M9", 341.960, 62.151], ["M9", 341.960, 102.151], ["M9", 341.960, 142.151], ["M9", 341.960, 182.151],
  ["M9", 363.560, 22.151], ["M9", 363.560, 62.151], ["M9", 363.560, 102.151], ["M9", 363.560, 142.151], ["M9", 363.560, 182.151],
  ["M9", 385.160, 22.151], ["M9", 385.160, 62.151], ["M9", 385.160, 102.151], ["M9", 385.160, 142.151], ["M9", 385.160, 182.151],
  ["M9", 406.760, 22.151], ["M9", 406.760, 62.151], ["M9", 406.760, 102.151], ["M9", 406.760, 142.151], ["M9", 406.760, 182.151],
  ["M9", 428.360, 22.151], ["M9", 428.360, 62.151], ["M9", 428.360, 102.151], ["M9", 428.360, 142.151], ["M9", 428.360, 182.151],
  ["M9", 449.960, 22.151], ["M9", 449.960, 62.151], ["M9", 449.960, 102.151], ["M9", 449.960, 142.151], ["M9", 449.960, 182.151],
  ["M9", 471.560, 22.151], ["M9", 471.560, 62.151], ["M9", 471.560, 102.151], ["M9", 471.560, 142.151], ["M9", 471.560, 182.151],
  ["M9", 493.160, 22.151], ["M9", 493.160, 62.151], ["M9", 493.160, 102.151], ["M9", 493.160, 142.151], ["M9", 493.160, 182.151],
  ["M9", 514.760, 22.151], ["M9", 514.760, 62.151], ["M9", 514.760, 102.151], ["M9", 514.760, 142.151], ["M9", 514.760, 182.151],
  ["M9", 536.360, 22.151], ["M9", 536.360, 62.151], ["M9", 536.360, 102.151], ["M9", 536.360, 142.151], ["M9", 536.360, 182.151],
]
sources.VSS = [
  ["M9", 7.160, 22.151], ["M9", 7.160, 62.151], ["M9", 7.160, 102.151], ["M9", 7.160, 142.151], ["M9", 7.160, 182.151],
  ["M9", 28.760, 22.151], ["M9", 28.760, 62.151], ["M9", 28.760, 102.151], ["M9", 28.760, 142.151], ["M9", 28.760, 182.151],
  ["M9", 50.360, 22.151], ["M9", 50.360, 62.151], ["M9", 50.360, 102.151], ["M9", 50.360, 142.151], ["M9", 50.360, 182.151],
  ["M9", 71.960, 22.151], ["M9", 71.960, 62.151], ["M9", 71.960, 102.151], ["M9", 71.960, 142.151], ["M9", 71.960, 182.151],
  ["M9", 93.560, 22.151], ["M9", 93.560, 62.151], ["M9", 93.560, 102.151], ["M9", 93.560, 142.151], ["M9", 93.560, 182.151],
  ["M9", 115.160, 22.151], ["M9", 115.160, 62.151], ["M9", 115.160, 102.151], ["M9", 115.160, 142.151], ["M9", 115.160, 182.151],
  ["M9", 136.760, 22.151], ["M9", 136.760, 62.151], ["M9", 136.760, 102.151], ["M9", 136.760, 142.151], ["M9", 136.760, 182.151],
  ["M9", 158.360, 22.151], ["M9", 158.360, 62.151], ["M9", 158.360, 102.151], ["M9", 158.360, 142.151], ["M9", 158.360, 182.151],
  ["M9", 179.960, 22.151], ["M9", 179.960, 62.151], ["M9", 179.960, 102.151], ["M9", 179.960, 142.151], ["M9", 179.960, 182.151],
  ["M9", 201.560, 22.151], ["M9", 201.560, 62.151], ["M9", 201.560, 102.151], ["M9", 201.560, 142.151], ["M9", 201.560, 182.151],
  ["M9", 223.160, 22.151], ["M9", 223.160, 62.151], ["M9", 223.160, 102.151], ["M9", 223.160, 142.151], ["M9", 223.160, 182.151],
  ["M9", 244.760, 22.151], ["M9", 244.760, 62.151], ["M9", 244.760, 102.151], ["M9", 244.760, 142.151], ["M9", 244.760, 182.151],
  ["M9", 266.360, 22.151], ["M9", 266.360, 62.151], ["M9", 266.360, 102.151], ["M9", 266.360, 142.151], ["M9", 266.360, 182.151],
  ["M9", 287.960, 22.151], ["M9", 287.960, 62.151], ["M9", 287.960, 102.151], ["M9", 287.960, 142.151], ["M9", 287.960, 182.151],
  ["M9", 309.560, 22.151], ["M9", 309.560, 62.151], ["M9", 309.560, 102.151], ["M9", 309.560, 142.151], ["M9", 309.560, 182.151],
  ["M9", 331.160, 22.151], ["M9", 331.160, 62.151], ["M9", 331.160, 102.151], ["M9", 331.160, 142.151], ["M9", 331.160, 182.151],
  ["M9", 352.760, 22.151], ["M9", 352.760, 62.151], ["M9", 352.760, 102.151], ["M9", 352.760, 142.151], ["M9", 352.760, 182.151],
  ["M9", 374.360, 22.151], ["M9", 374.360, 62.151], ["M9", 374.360, 102.151], ["M9", 374.360, 142.151], ["M9", 374.360, 182.151],
  ["M9", 395.960, 22.151], ["M9", 395.960, 62.151], ["M9", 395.960, 102.151], ["M9", 395.960, 142.151], ["M9", 395.960, 182.151],
  ["M9", 417.560, 22.151], ["M9", 417.560, 62.151], ["M9", 417.560, 102.151], ["M9", 417.560, 142.151], ["M9", 417.560, 182.151],
  ["M9", 439.160, 22.151], ["M9", 439.160, 62.151], ["M9", 439.160, 102.151], ["M9", 439.160, 142.151], ["M9", 439.160, 182.151],
  ["M9", 460.760, 22.151], ["M9", 460.760, 62.151], ["M9", 460.760, 102.151], ["M9", 460.760, 142.151], ["M9", 460.760, 182.151],
  ["M9", 482.360, 22.151], ["M9", 482.360, 62.151], ["M9", 482.360, 102.151], ["M9", 482.360, 142.151], ["M9", 482.360, 182.151],
  ["M9", 503.960, 22.151], ["M9", 503.960, 62.151], ["M9", 503.960, 102.151], ["M9", 503.960, 142.151], ["M9", 503.960, 182.151],
  ["M9", 525.560, 22.151], ["M9", 525.560, 62.151], ["M9", 525.560, 102.151], ["M9", 525.560, 142.151], ["M9", 525.560, 182.151],
]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["est_l_tdata[30]", "est_l_tdata[31]", "est_l_tdata[62]", "est_l_tdata[63]", "est_r_tdata[30]", "est_r_tdata[31]", "est_r_tdata[62]", "est_r_tdata[63]", "ren_l_tdata[30]", "ren_l_tdata[31]", "ren_l_tdata[62]", "ren_l_tdata[63]", "ren_r_tdata[30]", "ren_r_tdata[31]", "ren_r_tdata[62]", "ren_r_tdata[63]", "reg_addr[0]", "reg_addr[1]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "bits that the interface defines as ignored: tdata[31:30] and [63:62] of each input beat, reg_addr[1:0] of the byte address, and reg_wdata[31:27], which no register holds"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_core.stage1", "u_reset_core_in_cfg.stage1"]
reason = "the core reset pin, synchronized in both domains, assertion and release"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reset_cfg.stage1", "u_reset_cfg_in_core.stage1"]
reason = "the configuration reset pin, synchronized in both domains, assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_req", "u_config_sync.config_ack", "u_config_sync.status_req", "u_config_sync.status_ack"]
reason = "request and acknowledge levels of the two four-phase handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.config_held"]
reason = "configuration bus held stable from its request until the acknowledge; the core captures it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_held"]
reason = "status snapshot held stable from its request until the acknowledge; the register file takes it only after the synchronized request"

# HAND-OFF VIEWS
# make power-handoff-views copies them from build/power/handoff. The LEF is
# 1.1's, which make power-check-lef-equal compares.
[[rebuilt]]
committed = "views/power/mvi.lef"
built = "build/power/handoff/mvi.lef"

[[rebuilt]]
committed = "views/power/mvi_SS.lib"
built = "build/power/handoff/mvi_SS.lib"

[[rebuilt]]
committed = "views/power/mvi_FF.lib"
built = "build/power/handoff/mvi_FF.lib"
